module gcc_store (
  input  logic         clk,
  input  logic [3:0]   gcc_we,
  input  logic [31:0]  gcc_addr,
  input  logic [7:0]   gcc_half,
  input  logic [127:0] gcc_data,
  input  logic [3:0]   read_enable,
  input  logic [31:0]  read_address,
  output logic [127:0] read_data
);

  // the transform never writes during a grid pass, so a write simply takes the port
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [7:0]  address;
    logic [31:0] mask;

    assign address = gcc_we[bank] ? gcc_addr[8*bank +: 8] : read_address[8*bank +: 8];
    assign mask = {{16{gcc_half[2*bank+1]}}, {16{gcc_half[2*bank]}}};

    sram_1p_256x32 u_bank (
      .clk   (clk),
      .en    (gcc_we[bank] | read_enable[bank]),
      .we    (gcc_we[bank]),
      .addr  (address),
      .wdata (gcc_data[32*bank +: 32]),
      .wmask (mask),
      .rdata (read_data[32*bank +: 32])
    );
  end

endmodule
