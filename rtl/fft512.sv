module fft512 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_first,
  output logic [8:0]         out_bin,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // cycles from the input register to each unit's input
  localparam int AT_256 = 0;
  localparam int AT_128 = AT_256 + 257;
  localparam int AT_ROTATE_512 = AT_128 + 129;
  localparam int AT_64 = AT_ROTATE_512 + 2;
  localparam int AT_32 = AT_64 + 65;
  localparam int AT_ROTATE_128 = AT_32 + 33;
  localparam int AT_16 = AT_ROTATE_128 + 2;
  localparam int AT_8 = AT_16 + 17;
  localparam int AT_ROTATE_32 = AT_8 + 9;
  localparam int AT_4 = AT_ROTATE_32 + 2;
  localparam int AT_2 = AT_4 + 5;
  localparam int AT_ROTATE_8 = AT_2 + 3;
  localparam int AT_1 = AT_ROTATE_8 + 2;
  localparam int AT_OUTPUT = AT_1 + 2;

  // in_first to out_first
  localparam int LATENCY = AT_OUTPUT + 1;

  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [15:0] re [13];
  logic signed [15:0] im [13];
  logic [8:0] output_position;
  logic [9:0] since_first;
  logic chained;
  logic first_due;

  always_ff @(posedge clk) begin
    sample_re <= in_re;
    sample_im <= in_im;
  end

  // spans 256 and 128
  fft_butterfly #(.BITS(9), .MINUS_J(1'b1), .START((512 - AT_256) % 512)) u_span_256 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_first (in_first),
    .in_re    (sample_re),
    .in_im    (sample_im),
    .out_re   (re[0]),
    .out_im   (im[0])
  );

  fft_butterfly #(.BITS(8), .MINUS_J(1'b0), .START((512 - AT_128) % 512)) u_span_128 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_first (in_first),
    .in_re    (re[0]),
    .in_im    (im[0]),
    .out_re   (re[1]),
    .out_im   (im[1])
  );

  fft_rotate #(.BITS(9), .START((512 + 3 - AT_ROTATE_512) % 512)) u_rotate_512 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_first (in_first),
    .in_re    (re[1]),
    .in_im    (im[1]),
    .out_re   (re[2]),
    .out_im   (im[2])
  );

  // spans 64 and 32
  fft_butterfly #(.BITS(7), .MINUS_J(1'b1), .START((512 - AT_64) % 512)) u_span_64 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_first (in_first),
    .in_re    (re[2]),
    .in_im    (im[2]),
    .out_re   (re[3]),
    .out_im   (im[3])
  );

  fft_butterfly #(.BITS(6), .MINUS_J(1'b0), .START((512 - AT_32) % 512)) u_span_32 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_first (in_first),
    .in_re    (re[3]),
    .in_im    (im[3]),
    .out_re   (re[4]),
    .out_im   (im[4])
  );

  fft_rotate #(.BITS(7), .START((512 + 3 - AT_ROTATE_128) % 512)) u_rotate_128 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_first (in_first),
    .in_re    (re[4]),
    .in_im    (im[4]),
    .out_re   (re[5]),
    .out_im   (im[5])
  );

  // spans 16 and 8
  fft_butterfly #(.BITS(5), .MINUS_J(1'b1), .START((512 - AT_16) % 512)) u_span_16 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_first (in_first),
    .in_re    (re[5]),
    .in_im    (im[5]),
    .out_re   (re[6]),
    .out_im   (im[6])
  );

  fft_butterfly #(.BITS(4), .MINUS_J(1'b0), .START((512 - AT_8) % 512)) u_span_8 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_first (in_first),
    .in_re    (re[6]),
    .in_im    (im[6]),
    .out_re   (re[7]),
    .out_im   (im[7])
  );

  fft_rotate #(.BITS(5), .START((512 + 3 - AT_ROTATE_32) % 512)) u_rotate_32 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_first (in_first),
    .in_re    (re[7]),
    .in_im    (im[7]),
    .out_re   (re[8]),
    .out_im   (im[8])
  );

  // spans 4 and 2
  fft_butterfly #(.BITS(3), .MINUS_J(1'b1), .START((512 - AT_4) % 512)) u_span_4 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_first (in_first),
    .in_re    (re[8]),
    .in_im    (im[8]),
    .out_re   (re[9]),
    .out_im   (im[9])
  );

  fft_butterfly #(.BITS(2), .MINUS_J(1'b0), .START((512 - AT_2) % 512)) u_span_2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_first (in_first),
    .in_re    (re[9]),
    .in_im    (im[9]),
    .out_re   (re[10]),
    .out_im   (im[10])
  );

  fft_rotate_8 #(.START((512 + 1 - AT_ROTATE_8) % 512)) u_rotate_8 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_first (in_first),
    .in_re    (re[10]),
    .in_im    (im[10]),
    .out_re   (re[11]),
    .out_im   (im[11])
  );

  // span 1
  fft_butterfly #(.BITS(1), .MINUS_J(1'b0), .START((512 - AT_1) % 512)) u_span_1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_first (in_first),
    .in_re    (re[11]),
    .in_im    (im[11]),
    .out_re   (re[12]),
    .out_im   (im[12])
  );

  assign out_re = re[12];
  assign out_im = im[12];

  // position of the sample that leaves in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_position <= '0;
    end else if (in_first) begin
      output_position <= 9'((1024 + 1 - AT_OUTPUT) % 512);
    end else begin
      output_position <= output_position + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bin <= '0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        out_bin[i] <= output_position[8-i];
      end
    end
  end

  // frame markers
  // LATENCY is over 512, so the in_first that a frame's out_first answers may be the one before the latest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_first <= '1;
      chained <= 1'b0;
    end else if (in_first) begin
      since_first <= 10'd1;
      chained <= (since_first == 10'd512);
    end else if (since_first != '1) begin
      since_first <= since_first + 1'b1;
    end
  end

  assign first_due = (since_first == 10'(LATENCY - 1)) || (chained && since_first == 10'(LATENCY - 1 - 512));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_first <= 1'b0;
    end else begin
      out_first <= first_due;
    end
  end

endmodule
