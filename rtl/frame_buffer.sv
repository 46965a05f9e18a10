module frame_buffer (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [47:0]  write_mask,
  input  logic [191:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [191:0] read_data
);

  logic       enable;
  logic [7:0] address;

  // the writer waits while the snapshot reads, so the two never meet
  assign enable = write_enable | read_enable;
  assign address = write_enable ? write_address : read_address;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_1p_256x48 u_sram (
      .clk   (clk),
      .en    (enable),
      .we    (write_enable),
      .addr  (address),
      .wdata (write_data[48 * m +: 48]),
      .wmask (write_mask),
      .rdata (read_data[48 * m +: 48])
    );
  end

endmodule
