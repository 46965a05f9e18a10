module snapshot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [6:0]   write_word,
  input  logic [9:0]   stored,
  output logic         busy,
  output logic         done,
  output logic         fb_read,
  output logic [7:0]   fb_address,
  input  logic [191:0] fb_data,
  output logic         snap_we,
  output logic [7:0]   snap_addr,
  output logic [255:0] snap_data
);

  localparam int FRAME_SAMPLES = 512;

  logic [7:0]  count;
  logic [9:0]  first_stored;
  logic [1:0]  read_valid;
  logic [7:0]  read_word [2];
  logic [3:0]  read_keep [2];
  logic [3:0]  keep;

  // read side: the oldest word first, microphone 2m then 2m+1
  assign fb_read = busy;
  assign fb_address = {count[7], count[6:0] + write_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 8'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (count == 8'hFF) begin
        busy <= 1'b0;
      end
      if (busy) begin
        count <= count + 8'd1;
      end
    end
  end

  // frame positions before the first stored sample read as zero
  always_ff @(posedge clk) begin
    if (start) begin
      first_stored <= 10'(FRAME_SAMPLES) - stored;
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      keep[t] = {1'b0, count[6:0], 2'(t)} >= first_stored;
    end
  end

  // align with the macro read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 2'b00;
    end else begin
      read_valid <= {read_valid[0], busy};
    end
  end

  always_ff @(posedge clk) begin
    read_word[0] <= count;
    read_word[1] <= read_word[0];
    read_keep[0] <= keep;
    read_keep[1] <= read_keep[0];
  end

  // raw words, sign-extended to 16 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_we <= 1'b0;
      done <= 1'b0;
    end else begin
      snap_we <= read_valid[1];
      done <= snap_we & ~read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    snap_addr <= read_word[1];
    for (int m = 0; m < 4; m++) begin
      for (int t = 0; t < 4; t++) begin
        snap_data[64 * m + 16 * t +: 16] <= read_keep[1][t] ? 16'($signed(fb_data[48 * m + 12 * t +: 12])) : 16'd0;
      end
    end
  end

endmodule
