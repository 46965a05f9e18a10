module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      held <= 1'b0;
    end else begin
      stage <= 1'b1;
      held <= stage;
    end
  end

  // scan controls the reset directly; a kit mux, because the gates that synthesis chose for it left a
  // path from rst_n to every reset pin that case analysis on test_mode did not cut
  sg13g2_mux2_1 u_bypass (
    .A0 (held),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
