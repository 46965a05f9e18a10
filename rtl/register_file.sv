module register_file #(
  parameter int TALKERS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [7:0]   request_address,
  input  logic [31:0]  request_data,
  output logic         response_toggle,
  output logic [31:0]  response_data,
  output logic         core_ready,
  input  logic         report_we,
  input  logic [127:0] report,
  input  logic         busy,
  input  logic [15:0]  overrun_count,
  input  logic [15:0]  drop_count,
  input  logic [7:0]   sync_errors_gray,
  output logic         report_unread,
  output logic         soft_reset,
  output logic [31:0]  energy_threshold,
  output logic [23:0]  score_min,
  output logic [5:0]   jump_dist,
  output logic [3:0]   jump_hops,
  output logic [3:0]   hold_hops,
  output logic [2:0]   smooth_shift,
  output logic         dt_we,
  output logic [9:0]   dt_point,
  output logic [63:0]  dt_data,
  input  logic [63:0]  report1,
  output logic [5:0]   separation
);

  localparam logic [31:0] CHIP_ID = 32'h4152_5031;
  localparam int REGISTERS = 24;
  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_CONTROL = 'h01;
  localparam int ADDRESS_ENERGY_THRESHOLD = 'h02;
  localparam int ADDRESS_SCORE_MIN = 'h03;
  localparam int ADDRESS_TRACK_PARAMS = 'h04;
  localparam int ADDRESS_DT_ADDR = 'h05;
  localparam int ADDRESS_DT_DATA_LO = 'h06;
  localparam int ADDRESS_DT_DATA_HI = 'h07;
  localparam int ADDRESS_STATUS = 'h08;
  localparam int ADDRESS_OVERRUN_COUNT = 'h09;
  localparam int ADDRESS_DROP_COUNT = 'h0A;
  localparam int ADDRESS_SYNC_ERRORS = 'h0B;
  localparam int ADDRESS_SEPARATION = 'h0C;
  localparam int ADDRESS_REPORT_W0 = 'h10;
  localparam int ADDRESS_REPORT_W1 = 'h11;
  localparam int ADDRESS_REPORT_W2 = 'h12;
  localparam int ADDRESS_REPORT_W3 = 'h13;
  localparam int ADDRESS_REPORT1_W0 = 'h14;

  logic                 request_sync;
  logic                 request_seen;
  logic                 request_edge;
  logic [5:0]           settle_count;

  logic                 command_valid;
  logic                 command_write;
  logic [7:0]           command_address;
  logic [31:0]          command_data;
  logic [REGISTERS-1:0] write_select;
  logic [REGISTERS-1:0] read_select;
  logic                 read_strobe;
  logic                 answer_due;

  logic [9:0]           dt_address;
  logic [31:0]          dt_data_lo;
  logic [31:0]          dt_data_hi;
  logic                 report_read;
  logic [127:0]         report_register;
  logic [95:0]          report_latch;
  logic [7:0]           sync_errors_synced;
  logic [7:0]           sync_errors;
  logic [31:0]          register_value [REGISTERS];
  logic [31:0]          read_value;
  logic [31:0]          second_word [4];

  // request crossing
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_edge = request_sync ^ request_seen;

  // After reset the edge detector follows the synchronized toggle for 64 cycles without
  // acting on it, so a toggle that changed while the core was in reset is never taken.
  // The same window keeps core_ready low long enough for a 10 MHz ring to see it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      settle_count <= 6'd0;
      core_ready <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (settle_count != 6'd63)
        settle_count <= settle_count + 6'd1;
      if (settle_count == 6'd63)
        core_ready <= 1'b1;
    end
  end

  // capture the held request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_address <= 8'd0;
    end else begin
      command_valid <= request_edge & core_ready;
      if (request_edge && core_ready) begin
        command_write <= request_write;
        command_address <= request_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_edge && core_ready)
      command_data <= request_data;
  end

  // One-hot selects get a register stage of their own, so the address decode does not
  // share a cycle with the fanout to every register bit. Unmapped addresses select nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
      read_select <= '0;
    end else begin
      for (int i = 0; i < REGISTERS; i++) begin
        write_select[i] <= command_valid & command_write & (command_address == 8'(i));
        read_select[i] <= command_valid & ~command_write & (command_address == 8'(i));
      end
    end
  end

  assign read_strobe = |read_select;
  assign report_read = read_select[ADDRESS_REPORT_W0];

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      energy_threshold <= 32'hFFFF_FFFF;
      score_min <= 24'd0;
      jump_dist <= 6'd4;
      jump_hops <= 4'd2;
      hold_hops <= 4'd3;
      smooth_shift <= 3'd2;
    end else begin
      if (write_select[ADDRESS_CONTROL])
        soft_reset <= command_data[0];
      if (write_select[ADDRESS_ENERGY_THRESHOLD])
        energy_threshold <= command_data;
      if (write_select[ADDRESS_SCORE_MIN])
        score_min <= command_data[23:0];
      if (write_select[ADDRESS_TRACK_PARAMS]) begin
        jump_dist <= command_data[5:0];
        jump_hops <= command_data[11:8];
        hold_hops <= command_data[15:12];
        smooth_shift <= command_data[18:16];
      end
    end
  end

  // delay-table load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dt_address <= 10'd0;
      dt_data_lo <= 32'd0;
      dt_data_hi <= 32'd0;
      dt_we <= 1'b0;
      dt_point <= 10'd0;
    end else begin
      dt_we <= write_select[ADDRESS_DT_DATA_HI];
      if (write_select[ADDRESS_DT_DATA_LO])
        dt_data_lo <= command_data;
      if (write_select[ADDRESS_DT_DATA_HI]) begin
        dt_data_hi <= command_data;
        dt_point <= dt_address;
        dt_address <= dt_address + 10'd1;
      end else if (write_select[ADDRESS_DT_ADDR]) begin
        dt_address <= command_data[9:0];
      end
    end
  end

  assign dt_data = {dt_data_hi, dt_data_lo};

  // report register, read latch and unread flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_register <= 128'd0;
      report_latch <= 96'd0;
      report_unread <= 1'b0;
    end else begin
      if (report_we)
        report_register <= report;
      if (report_read)
        report_latch <= report_register[127:32];
      if (report_we)
        report_unread <= 1'b1;
      else if (report_read)
        report_unread <= 1'b0;
    end
  end

  // second report, latched with the first
  if (TALKERS == 2) begin : g_second
    logic [63:0] second_register;
    logic [79:0] second_latch;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        separation <= 6'd0;
        second_register <= 64'd0;
        second_latch <= 80'd0;
      end else begin
        if (write_select[ADDRESS_SEPARATION])
          separation <= command_data[5:0];
        if (report_we)
          second_register <= report1;
        if (report_read)
          second_latch <= {second_register, report_register[15:0]};
      end
    end

    // report1 holds flags [7:0], word 1 [37:8], score [61:38], exchanged and found [63:62]
    assign second_word[0] = {second_latch[23:16], 8'd0, second_latch[15:0]};
    assign second_word[1] = {2'd0, second_latch[53:24]};
    assign second_word[2] = {{8{second_latch[77]}}, second_latch[77:54]};
    assign second_word[3] = {30'd0, second_latch[79:78]};
  end else begin : g_single
    assign separation = 6'd0;
    assign second_word[0] = 32'd0;
    assign second_word[1] = 32'd0;
    assign second_word[2] = 32'd0;
    assign second_word[3] = 32'd0;
  end

  // sync error count, Gray coded in the tdm domain
  for (genvar i = 0; i < 8; i++) begin : g_sync_errors
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (sync_errors_gray[i]),
      .q     (sync_errors_synced[i])
    );

    assign sync_errors[i] = ^sync_errors_synced[7:i];
  end

  // read data
  always_comb begin
    for (int i = 0; i < REGISTERS; i++)
      register_value[i] = 32'd0;
    register_value[ADDRESS_ID] = CHIP_ID;
    register_value[ADDRESS_CONTROL] = {31'd0, soft_reset};
    register_value[ADDRESS_ENERGY_THRESHOLD] = energy_threshold;
    register_value[ADDRESS_SCORE_MIN] = {8'd0, score_min};
    register_value[ADDRESS_TRACK_PARAMS] = {13'd0, smooth_shift, hold_hops, jump_hops, 2'd0, jump_dist};
    register_value[ADDRESS_DT_ADDR] = {22'd0, dt_address};
    register_value[ADDRESS_DT_DATA_LO] = dt_data_lo;
    register_value[ADDRESS_DT_DATA_HI] = dt_data_hi;
    register_value[ADDRESS_STATUS] = {30'd0, report_unread, busy};
    register_value[ADDRESS_OVERRUN_COUNT] = {16'd0, overrun_count};
    register_value[ADDRESS_DROP_COUNT] = {16'd0, drop_count};
    register_value[ADDRESS_SYNC_ERRORS] = {24'd0, sync_errors};
    register_value[ADDRESS_SEPARATION] = {26'd0, separation};
    register_value[ADDRESS_REPORT_W0] = report_register[31:0];
    register_value[ADDRESS_REPORT_W1] = report_latch[31:0];
    register_value[ADDRESS_REPORT_W2] = report_latch[63:32];
    register_value[ADDRESS_REPORT_W3] = report_latch[95:64];
    for (int w = 0; w < 4; w++)
      register_value[ADDRESS_REPORT1_W0 + w] = second_word[w];
  end

  always_comb begin
    read_value = 32'd0;
    for (int i = 0; i < REGISTERS; i++)
      read_value = read_value | ({32{read_select[i]}} & register_value[i]);
  end

  // Answer data goes out one cycle ahead of its toggle. It has no reset on purpose: a core
  // reset must not change the data of an answer whose toggle is still crossing.
  always_ff @(posedge clk) begin
    if (read_strobe)
      response_data <= read_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_due <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      answer_due <= read_strobe;
      if (answer_due)
        response_toggle <= ~response_toggle;
    end
  end

endmodule
