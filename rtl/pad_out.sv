module pad_out (
  input  logic core,
  output logic pad
);

  sg13g2_IOPadOut16mA u_cell (
    .c2p (core),
    .pad (pad)
  );

endmodule
