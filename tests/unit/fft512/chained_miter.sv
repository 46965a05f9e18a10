module fft_miter (
  input logic               clk,
  input logic               rst_n,
  input logic               in_first,
  input logic signed [15:0] in_re,
  input logic signed [15:0] in_im
);

  logic       out_first [2];
  logic [8:0] out_bin [2];

  fft512 u_original (
    .clk (clk), .rst_n (rst_n), .in_first (in_first), .in_re (in_re), .in_im (in_im),
    .out_first (out_first[0]), .out_bin (out_bin[0]), .out_re (), .out_im ()
  );

  fft512_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .in_first (in_first), .in_re (in_re), .in_im (in_im),
    .out_first (out_first[1]), .out_bin (out_bin[1]), .out_re (), .out_im ()
  );

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  always_comb begin
    if (started) begin
      assert (out_first[0] == out_first[1]);
      assert (out_bin[0] == out_bin[1]);

      // induction strengthening
      assert (u_original.since_first == u_mutant.since_first);
      assert (u_original.output_position == u_mutant.output_position);
      if (u_original.since_first != '1)
        assert (u_mutant.chained_q == (u_original.chained ^ ~u_original.since_first[0]));
    end
  end

endmodule
