module fft_rotate_8 #(
  parameter int START = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // the size-8 pair has four twiddles only: W^0 at even positions, W^128, W^64 and W^192 at positions 3, 5 and 7

  logic [2:0] position;
  logic at_3;
  logic at_5;
  logic at_7;
  logic signed [17:0] a;
  logic signed [17:0] b;
  logic signed [17:0] negative_a;
  logic signed [17:0] plus;
  logic signed [17:0] minus;
  logic signed [17:0] negative_plus;
  logic signed [17:0] factor_re;
  logic signed [17:0] factor_im;
  logic diagonal;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;

  // position of the sample that reaches in_re in the next cycle, decoded a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_first) begin
      position <= 3'(START);
    end else begin
      position <= position + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_3 <= 1'b0;
      at_5 <= 1'b0;
      at_7 <= 1'b0;
    end else begin
      at_3 <= (position == 3'd3);
      at_5 <= (position == 3'd5);
      at_7 <= (position == 3'd7);
    end
  end

  // factors of 32767, or of 23170 on the diagonals
  assign a = 18'(in_re);
  assign b = 18'(in_im);
  assign negative_a = -a;
  assign plus = a + b;
  assign minus = b - a;
  assign negative_plus = negative_a - b;

  always_ff @(posedge clk) begin
    if (at_3) begin
      factor_re <= b;
      factor_im <= negative_a;
    end else if (at_5) begin
      factor_re <= plus;
      factor_im <= minus;
    end else if (at_7) begin
      factor_re <= minus;
      factor_im <= negative_plus;
    end else begin
      factor_re <= a;
      factor_im <= b;
    end
    diagonal <= at_5 || at_7;
  end

  // x 32767 >>> 15 is x - 1 for x above zero, x for -32767 to 0, and -32767 for -32768
  assign product_re = factor_re * 33'sd23170;
  assign product_im = factor_im * 33'sd23170;

  always_comb begin
    if (diagonal) begin
      scaled_re = 18'(product_re >>> 15);
    end else if (factor_re == -18'sd32768) begin
      scaled_re = -18'sd32767;
    end else if (factor_re > 18'sd0) begin
      scaled_re = factor_re - 18'sd1;
    end else begin
      scaled_re = factor_re;
    end
    if (diagonal) begin
      scaled_im = 18'(product_im >>> 15);
    end else if (factor_im == -18'sd32768) begin
      scaled_im = -18'sd32767;
    end else if (factor_im > 18'sd0) begin
      scaled_im = factor_im - 18'sd1;
    end else begin
      scaled_im = factor_im;
    end
  end

  // saturate
  always_ff @(posedge clk) begin
    if (scaled_re > 18'sd32767) begin
      out_re <= 16'sd32767;
    end else if (scaled_re < -18'sd32768) begin
      out_re <= -16'sd32768;
    end else begin
      out_re <= scaled_re[15:0];
    end
    if (scaled_im > 18'sd32767) begin
      out_im <= 16'sd32767;
    end else if (scaled_im < -18'sd32768) begin
      out_im <= -16'sd32768;
    end else begin
      out_im <= scaled_im[15:0];
    end
  end

endmodule
