module fft_butterfly #(
  parameter int BITS = 1,
  parameter bit MINUS_J = 1'b0,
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

  localparam int SPAN = 1 << (BITS - 1);

  logic [BITS-1:0] position;
  logic second;
  logic turn;
  logic signed [15:0] store_re;
  logic signed [15:0] store_im;
  logic signed [15:0] delayed_re;
  logic signed [15:0] delayed_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;
  logic signed [15:0] turned_re;
  logic signed [15:0] turned_im;

  // position of the sample at in_re within its block of 2 SPAN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_first) begin
      position <= BITS'(START);
    end else begin
      position <= position + 1'b1;
    end
  end

  assign second = position[BITS-1];

  // delay line, SPAN - 1 cycles after the store register
  generate
    if (SPAN >= 128) begin : g_sram
      logic [7:0] write_address;
      logic [7:0] read_address;
      logic [31:0] read_data;

      // the read is issued two cycles ahead of use, SPAN - 3 words behind the write
      assign write_address = position[7:0];
      assign read_address = position[7:0] - 8'(SPAN - 3);

      sram_2p_256x32 u_delay (
        .clk     (clk),
        .wr_en   (1'b1),
        .wr_addr (write_address),
        .wr_data ({store_re, store_im}),
        .rd_en   (1'b1),
        .rd_addr (read_address),
        .rdata   (read_data)
      );

      assign delayed_re = read_data[31:16];
      assign delayed_im = read_data[15:0];
    end else if (SPAN >= 2) begin : g_flops
      logic [31:0] line [SPAN-1];

      always_ff @(posedge clk) begin
        line[0] <= {store_re, store_im};
        for (int i = 1; i < SPAN - 1; i++) begin
          line[i] <= line[i-1];
        end
      end

      assign delayed_re = line[SPAN-2][31:16];
      assign delayed_im = line[SPAN-2][15:0];
    end else begin : g_direct
      assign delayed_re = store_re;
      assign delayed_im = store_im;
    end
  endgenerate

  // -j on the lower quarter of the difference half
  generate
    if (MINUS_J) begin : g_turn
      assign turn = position[BITS-2];
    end else begin : g_straight
      assign turn = 1'b0;
    end
  endgenerate

  assign turned_re = delayed_im;
  assign turned_im = (delayed_re == -16'sd32768) ? 16'sd32767 : -delayed_re;

  // butterfly with halving
  assign sum_re = 16'((17'(delayed_re) + 17'(in_re)) >>> 1);
  assign sum_im = 16'((17'(delayed_im) + 17'(in_im)) >>> 1);
  assign difference_re = 16'((17'(delayed_re) - 17'(in_re)) >>> 1);
  assign difference_im = 16'((17'(delayed_im) - 17'(in_im)) >>> 1);

  always_ff @(posedge clk) begin
    if (second) begin
      out_re <= sum_re;
      out_im <= sum_im;
      store_re <= difference_re;
      store_im <= difference_im;
    end else if (turn) begin
      out_re <= turned_re;
      out_im <= turned_im;
      store_re <= in_re;
      store_im <= in_im;
    end else begin
      out_re <= delayed_re;
      out_im <= delayed_im;
      store_re <= in_re;
      store_im <= in_im;
    end
  end

endmodule
