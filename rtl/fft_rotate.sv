module fft_rotate #(
  parameter int BITS = 3,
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

  localparam int QUARTER_BITS = BITS - 2;

  logic [BITS-1:0] position;
  logic [QUARTER_BITS-1:0] index;
  logic [8:0] single;
  logic [8:0] multiple;
  logic [8:0] exponent;
  logic [14:0] table_cosine;
  logic [14:0] table_sine;
  logic [14:0] magnitude_cosine;
  logic [14:0] magnitude_sine;
  logic [1:0] quadrant;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [7:0] cosine_high;
  logic signed [8:0] cosine_low;
  logic signed [7:0] sine_high;
  logic signed [8:0] sine_low;
  logic signed [24:0] high_re;
  logic signed [24:0] low_re;
  logic signed [24:0] high_im;
  logic signed [24:0] low_im;
  logic signed [16:0] scaled_re;
  logic signed [16:0] scaled_im;

  // position of the sample that reaches in_re three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_first) begin
      position <= BITS'(START);
    end else begin
      position <= position + 1'b1;
    end
  end

  // exponent n3 (k1 + 2 k2) scaled by 512 / 2^BITS
  assign index = position[QUARTER_BITS-1:0];
  assign single = 9'(index);

  always_comb begin
    case (position[BITS-1:BITS-2])
      2'd0: multiple = '0;
      2'd1: multiple = single << 1;
      2'd2: multiple = single;
      default: multiple = single + (single << 1);
    endcase
  end

  always_ff @(posedge clk) begin
    exponent <= multiple << (9 - BITS);
  end

  // quarter-wave lookup
  twiddle_rom u_table (
    .offset (exponent[6:0]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    magnitude_cosine <= table_cosine;
    magnitude_sine <= table_sine;
    quadrant <= exponent[8:7];
  end

  // signs and swap by quadrant, where the exponent stays below 384
  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        cosine <= signed'({1'b0, magnitude_cosine});
        sine <= -signed'({1'b0, magnitude_sine});
      end
      2'd1: begin
        cosine <= -signed'({1'b0, magnitude_sine});
        sine <= -signed'({1'b0, magnitude_cosine});
      end
      default: begin
        cosine <= -signed'({1'b0, magnitude_cosine});
        sine <= signed'({1'b0, magnitude_sine});
      end
    endcase
  end

  // products in two halves of the coefficient, upper byte signed and lower byte unsigned
  assign cosine_high = cosine[15:8];
  assign cosine_low = signed'({1'b0, cosine[7:0]});
  assign sine_high = sine[15:8];
  assign sine_low = signed'({1'b0, sine[7:0]});

  always_ff @(posedge clk) begin
    high_re <= 25'(in_re * cosine_high) - 25'(in_im * sine_high);
    low_re <= 25'(in_re * cosine_low) - 25'(in_im * sine_low);
    high_im <= 25'(in_re * sine_high) + 25'(in_im * cosine_high);
    low_im <= 25'(in_re * sine_low) + 25'(in_im * cosine_low);
  end

  assign scaled_re = 17'(((33'(high_re) <<< 8) + 33'(low_re)) >>> 15);
  assign scaled_im = 17'(((33'(high_im) <<< 8) + 33'(low_im)) >>> 15);

  // shift by 15 and saturate
  always_ff @(posedge clk) begin
    if (scaled_re[16:15] == 2'b01) begin
      out_re <= 16'sd32767;
    end else if (scaled_re[16:15] == 2'b10) begin
      out_re <= -16'sd32768;
    end else begin
      out_re <= scaled_re[15:0];
    end
    if (scaled_im[16:15] == 2'b01) begin
      out_im <= 16'sd32767;
    end else if (scaled_im[16:15] == 2'b10) begin
      out_im <= -16'sd32768;
    end else begin
      out_im <= scaled_im[15:0];
    end
  end

endmodule
