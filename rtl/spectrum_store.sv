module spectrum_store #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               snap_we,
  input  logic [7:0]         snap_addr,
  input  logic [255:0]       snap_data,
  input  logic [LANES-1:0]   write_enable,
  input  logic [2*LANES-1:0] write_macro,
  input  logic [8*LANES-1:0] write_address,
  input  logic [LANES-1:0]   write_high,
  input  logic [32*LANES-1:0] write_data,
  input  logic [3:0]         read_enable,
  input  logic [31:0]        read_address,
  output logic [255:0]       read_data
);

  logic [255:0] macro_data;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic lane_write;
    logic [7:0] lane_address;
    logic lane_high;
    logic [31:0] lane_data;
    logic write;
    logic [7:0] address;
    logic [63:0] wdata;
    logic [63:0] wmask;

    // lane writes to one macro never coincide
    always_comb begin
      lane_write = 1'b0;
      lane_address = '0;
      lane_high = 1'b0;
      lane_data = '0;
      for (int l = 0; l < LANES; l++) begin
        if (write_enable[l] && write_macro[2*l +: 2] == 2'(m)) begin
          lane_write = 1'b1;
          lane_address = write_address[8*l +: 8];
          lane_high = write_high[l];
          lane_data = write_data[32*l +: 32];
        end
      end
    end

    assign write = snap_we | lane_write;

    always_comb begin
      if (snap_we) begin
        address = snap_addr;
        wdata = snap_data[64*m +: 64];
        wmask = '1;
      end else if (lane_write) begin
        address = lane_address;
        wdata = {lane_data, lane_data};
        wmask = {{32{lane_high}}, {32{!lane_high}}};
      end else begin
        address = read_address[8*m +: 8];
        wdata = '0;
        wmask = '0;
      end
    end

    sram_1p_256x64 u_macro (
      .clk   (clk),
      .en    (write | read_enable[m]),
      .we    (write),
      .addr  (address),
      .wdata (wdata),
      .wmask (wmask),
      .rdata (macro_data[64*m +: 64])
    );

    // the schedule never reads a macro while it is written
    always_ff @(posedge clk) begin
      assert (!(write && read_enable[m]));
    end
  end

  // fan-out to both lanes
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
