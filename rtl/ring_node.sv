module ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        report_ready,
  input  logic        report_unread,
  input  logic        core_ready,
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        response_toggle,
  input  logic [31:0] response_data
);

  localparam logic [7:0] DROPS_ADDRESS = 8'h0D;
  localparam logic [7:0] FIRST_UNMAPPED = 8'h18;
  localparam logic [7:0] IDLE_ADDRESS = 8'hFF;
  localparam logic [3:0] WRITE_WATCH_CYCLES = 4'd9;

  logic        core_ready_sync;
  logic        unread_sync;
  logic        response_sync;
  logic        response_seen;
  logic        answer_seen;
  logic        answer_taken;

  logic        armed;
  logic [5:0]  quiet_count;
  logic        in_frame;
  logic [5:0]  bit_count;
  logic        frame_write;
  logic [7:0]  address_shift;
  logic [31:0] data_shift;

  logic        frame_start;
  logic        address_bit;
  logic        address_done;
  logic        data_bit;
  logic        frame_end;
  logic        read_deadline;
  logic [7:0]  access_address;
  logic        read_access;
  logic        write_access;
  logic        access;
  logic        local_access;
  logic        send;
  logic        refuse;

  logic        toggle_due;
  logic        waiting;
  logic        read_lost;
  logic [3:0]  write_watch;
  logic        write_lost;
  logic        drop;
  logic [15:0] ring_drops;

  // crossings from the core
  sync_bit u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  sync_bit u_unread_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (report_unread),
    .q     (unread_sync)
  );

  sync_bit u_response_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (response_toggle),
    .q     (response_sync)
  );

  // frame position
  assign frame_start = armed & ~in_frame & ring_in;
  assign address_bit = in_frame & (bit_count >= 6'd2) & (bit_count <= 6'd9);
  assign address_done = in_frame & (bit_count == 6'd9);
  assign data_bit = in_frame & bit_count[5];
  assign frame_end = in_frame & (bit_count == 6'd63);
  assign read_deadline = in_frame & (bit_count == 6'd31);

  // access decode
  assign access_address = address_done ? {address_shift[6:0], ring_in} : address_shift;
  assign read_access = address_done & ~frame_write;
  assign write_access = frame_end & frame_write;
  assign access = read_access | write_access;
  assign local_access = (access_address == DROPS_ADDRESS) | (access_address >= FIRST_UNMAPPED);
  assign send = access & ~local_access & core_ready_sync;
  assign refuse = access & ~local_access & ~core_ready_sync;

  // A read answer is taken one cycle after its edge, and only while the core is still
  // ready, because a core reset also clears response_toggle and that edge carries no data.
  assign answer_seen = response_sync ^ response_seen;
  assign read_lost = waiting & ~(answer_taken & core_ready_sync) & (~core_ready_sync | read_deadline);

  // A write has no answer. It counts as dropped if the core is seen not ready within 9 cycles
  // after bit 63, which covers the core's capture and the ready synchronizer, and ends before
  // a read in the next frame can be issued.
  assign write_lost = (write_watch != 4'd0) & ~core_ready_sync;
  assign drop = refuse | read_lost | write_lost;

  // framing
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      quiet_count <= 6'd0;
      in_frame <= 1'b0;
      bit_count <= 6'd0;
      frame_write <= 1'b0;
      address_shift <= 8'd0;
    end else begin
      if (!armed) begin
        if (ring_in)
          quiet_count <= 6'd0;
        else
          quiet_count <= quiet_count + 6'd1;
        if (!ring_in && quiet_count == 6'd63)
          armed <= 1'b1;
      end

      if (frame_start) begin
        in_frame <= 1'b1;
        bit_count <= 6'd1;
      end else if (in_frame) begin
        bit_count <= bit_count + 6'd1;
        if (frame_end)
          in_frame <= 1'b0;
      end

      if (in_frame && bit_count == 6'd1)
        frame_write <= ring_in;

      if (address_bit)
        address_shift <= {address_shift[6:0], ring_in};
    end
  end

  // read data out, write data in
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_shift <= 32'd0;
    end else if (read_access) begin
      if (access_address == DROPS_ADDRESS)
        data_shift <= {16'd0, ring_drops};
      else
        data_shift <= 32'd0;
    end else if (waiting && answer_taken && core_ready_sync) begin
      data_shift <= response_data;
    end else if (data_bit) begin
      data_shift <= {data_shift[30:0], ring_in};
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n)
      ring_out <= 1'b0;
    else if (data_bit && !frame_write)
      ring_out <= data_shift[31];
    else
      ring_out <= ring_in;
  end

  // Held request. Its reset value is a read of an unmapped address, which the register
  // file ignores, so the toggle edge that a ring reset can cause never becomes an access.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= IDLE_ADDRESS;
      request_data <= 32'd0;
      toggle_due <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      if (send) begin
        request_write <= write_access;
        request_address <= access_address;
      end
      if (send && write_access)
        request_data <= {data_shift[30:0], ring_in};
      toggle_due <= send;
      if (toggle_due)
        request_toggle <= ~request_toggle;
    end
  end

  // answers and drops
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_seen <= 1'b0;
      answer_taken <= 1'b0;
      waiting <= 1'b0;
      write_watch <= 4'd0;
      ring_drops <= 16'd0;
    end else begin
      response_seen <= response_sync;
      answer_taken <= answer_seen;

      if (send && read_access)
        waiting <= 1'b1;
      else if (answer_taken && core_ready_sync)
        waiting <= 1'b0;
      else if (read_lost)
        waiting <= 1'b0;

      if (send && write_access)
        write_watch <= WRITE_WATCH_CYCLES;
      else if (write_lost)
        write_watch <= 4'd0;
      else if (write_watch != 4'd0)
        write_watch <= write_watch - 4'd1;

      if (drop && ring_drops != 16'hFFFF)
        ring_drops <= ring_drops + 16'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n)
      report_ready <= 1'b0;
    else
      report_ready <= unread_sync;
  end

endmodule
