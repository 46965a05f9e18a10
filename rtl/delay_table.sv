module delay_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dt_we,
  input  logic [9:0]  dt_point,
  input  logic [63:0] dt_data,
  input  logic        read_enable,
  input  logic [9:0]  read_point,
  output logic [63:0] read_data
);

  logic        pending;
  logic [9:0]  hold_point;
  logic [63:0] hold_data;
  logic [3:0]  read_hit;
  logic [3:0]  write_now;
  logic [1:0]  select_1;
  logic [1:0]  select_2;
  logic [63:0] macro_data [4];

  // ring write holding register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      hold_point <= '0;
    end else if (dt_we) begin
      pending <= 1'b1;
      hold_point <= dt_point;
    end else if (|write_now) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dt_we) begin
      hold_data <= dt_data;
    end
  end

  // a grid read wins, the held write takes the next free cycle of its macro
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    assign read_hit[macro] = read_enable & (read_point[9:8] == macro);
    assign write_now[macro] = pending & (hold_point[9:8] == macro) & ~read_hit[macro];

    sram_1p_256x64 u_macro (
      .clk   (clk),
      .en    (read_hit[macro] | write_now[macro]),
      .we    (write_now[macro]),
      .addr  (write_now[macro] ? hold_point[7:0] : read_point[7:0]),
      .wdata (hold_data),
      .wmask ({64{1'b1}}),
      .rdata (macro_data[macro])
    );
  end

  // read data two cycles after the request, from the macro it addressed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_1 <= '0;
      select_2 <= '0;
    end else begin
      select_1 <= read_point[9:8];
      select_2 <= select_1;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= macro_data[select_2];
  end

endmodule
