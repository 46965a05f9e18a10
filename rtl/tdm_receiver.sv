module tdm_receiver (
  input  logic        tdm_bclk,
  input  logic        rst_n,
  input  logic        tdm_data,
  input  logic        tdm_fsync,
  output logic [95:0] frame_data,
  output logic        frame_toggle,
  output logic [7:0]  sync_errors_gray
);

  logic        locked;
  logic [7:0]  position;
  logic [11:0] sample_shift;
  logic [83:0] slots;
  logic [7:0]  sync_errors;

  logic        in_frame;
  logic [7:0]  bit_index;
  logic        sync_error;
  logic        sample_bit;
  logic        sample_last;
  logic        frame_last;
  logic [11:0] sample;
  logic [7:0]  errors_next;

  // bit position in the frame
  assign in_frame = tdm_fsync | (locked & (position != 8'd0));
  assign bit_index = tdm_fsync ? 8'd0 : position;
  assign sync_error = locked & (tdm_fsync != (position == 8'd0));

  assign sample_bit = in_frame & (bit_index[4:0] < 5'd12);
  assign sample_last = in_frame & (bit_index[4:0] == 5'd11);
  assign frame_last = in_frame & (bit_index == 8'd255);
  assign sample = {sample_shift[10:0], tdm_data};

  always_ff @(posedge tdm_bclk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      position <= 8'd0;
    end else begin
      locked <= in_frame;
      position <= bit_index + 8'd1;
    end
  end

  // sample assembly
  always_ff @(posedge tdm_bclk) begin
    if (sample_bit) begin
      sample_shift <= sample;
    end
  end

  // slot 7 stays in the shift register until the frame ends
  always_ff @(posedge tdm_bclk) begin
    for (int slot = 0; slot < 7; slot++) begin
      if (sample_last && bit_index[7:5] == 3'(slot)) begin
        slots[12*slot +: 12] <= sample;
      end
    end
  end

  // frame hand-over
  always_ff @(posedge tdm_bclk) begin
    if (frame_last) begin
      frame_data <= {sample_shift, slots};
    end
  end

  always_ff @(posedge tdm_bclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_toggle <= 1'b0;
    end else if (frame_last) begin
      frame_toggle <= ~frame_toggle;
    end
  end

  // sync error count, gray coded for the crossing
  assign errors_next = sync_errors + 8'd1;

  always_ff @(posedge tdm_bclk or negedge rst_n) begin
    if (!rst_n) begin
      sync_errors <= 8'd0;
      sync_errors_gray <= 8'd0;
    end else if (sync_error && sync_errors != 8'hFF) begin
      sync_errors <= errors_next;
      sync_errors_gray <= errors_next ^ (errors_next >> 1);
    end
  end

endmodule
