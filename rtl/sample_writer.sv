module sample_writer (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         rst_n,
  input  logic [95:0]  frame_data,
  input  logic         frame_toggle,
  input  logic         snap_busy,
  output logic         fb_write,
  output logic [7:0]   fb_address,
  output logic [47:0]  fb_mask,
  output logic [191:0] fb_data,
  output logic         hop_end,
  output logic [15:0]  hop_number,
  output logic [31:0]  energy_max,
  output logic [9:0]   stored,
  output logic [6:0]   write_word,
  output logic [15:0]  drop_count
);

  localparam int HOP_FRAMES = 160;
  localparam int FRAME_SAMPLES = 512;

  logic        toggle_sync;
  logic        toggle_seen;
  logic        frame_arrived;
  logic [95:0] holding;

  logic        held;
  logic        running;
  logic [2:0]  step;
  logic [8:0]  position;
  logic [7:0]  hop_frame;
  logic        frame_first;
  logic        frame_last;

  logic        square_valid;
  logic [2:0]  square_mic;
  logic        square_first;
  logic        square_last;
  logic [22:0] square;

  logic [31:0] energy [8];
  logic        sum_valid;
  logic [2:0]  sum_mic;
  logic        sum_last;
  logic [31:0] sum;
  logic [31:0] largest;

  logic        accept;
  logic        start;
  logic        finish;
  logic        pipe_busy;
  logic [11:0] sample;
  logic [31:0] energy_next;
  logic [31:0] largest_next;

  // frame crossing, kept running through soft reset
  sync_bit u_toggle_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (frame_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign frame_arrived = toggle_sync ^ toggle_seen;

  // a frame is dropped in soft reset, or while the holding register is still full;
  // the register is free again in the last step of its frame
  assign finish = running & (step == 3'd7);
  assign accept = frame_arrived & rst_n & (~held | finish);

  always_ff @(posedge clk) begin
    if (accept) begin
      holding <= frame_data;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_count <= 16'd0;
    end else if (frame_arrived && !accept && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // frame steps: two writes, eight squares
  // a frame waits from hop_end to the end of the snapshot reads, because its
  // write would replace the oldest sample of the frame being copied
  assign pipe_busy = square_valid | sum_valid | hop_end;
  assign start = held & ~running & ~pipe_busy & ~snap_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      running <= 1'b0;
      step <= 3'd0;
    end else begin
      if (accept) begin
        held <= 1'b1;
      end else if (finish) begin
        held <= 1'b0;
      end
      if (start) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end
      if (running) begin
        step <= step + 3'd1;
      end
    end
  end

  // frame buffer writes in steps 0 and 1
  assign fb_write = running & (step[2:1] == 2'd0);
  assign fb_address = {step[0], position[8:2]};
  assign fb_mask = {36'd0, 12'hFFF} << (12 * position[1:0]);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      fb_data[48 * m +: 48] = {4{holding[12 * (2 * m + step[0]) +: 12]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 9'd0;
      stored <= 10'd0;
      hop_frame <= 8'd0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
    end else begin
      if (start) begin
        frame_first <= hop_frame == 8'd0;
        frame_last <= hop_frame == 8'(HOP_FRAMES - 1);
        hop_frame <= (hop_frame == 8'(HOP_FRAMES - 1)) ? 8'd0 : hop_frame + 8'd1;
      end
      if (running && step == 3'd1) begin
        position <= position + 9'd1;
        if (stored != 10'(FRAME_SAMPLES)) begin
          stored <= stored + 10'd1;
        end
      end
    end
  end

  assign write_word = position[8:2];

  // square, one microphone a step
  assign sample = holding[12 * step +: 12];

  always_ff @(posedge clk) begin
    square <= 23'($signed(sample) * $signed(sample));
    square_mic <= step;
    square_first <= frame_first;
    square_last <= frame_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      square_valid <= running;
      sum_valid <= square_valid;
    end
  end

  // energy accumulation
  assign energy_next = (square_first ? 32'd0 : energy[square_mic]) + {9'd0, square};

  always_ff @(posedge clk) begin
    if (square_valid) begin
      energy[square_mic] <= energy_next;
    end
    sum <= energy_next;
    sum_mic <= square_mic;
    sum_last <= square_last;
  end

  // largest energy of the hop
  assign largest_next = (sum_mic == 3'd0 || sum > largest) ? sum : largest;

  always_ff @(posedge clk) begin
    if (sum_valid && sum_last) begin
      largest <= largest_next;
    end
    if (sum_valid && sum_last && sum_mic == 3'd7) begin
      energy_max <= largest_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_end <= 1'b0;
      hop_number <= 16'd0;
    end else begin
      hop_end <= sum_valid & sum_last & (sum_mic == 3'd7);
      if (sum_valid && sum_last && sum_mic == 3'd7) begin
        hop_number <= hop_number + 16'd1;
      end
    end
  end

endmodule
