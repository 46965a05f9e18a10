module grid #(
  parameter int TALKERS = 1
) (
  input  logic         core_clk,
  input  logic         clk_if,
  input  logic [1:0]   clk_grid,
  input  logic         core_rst_n,
  input  logic         rst_n,
  input  logic [3:0]   gcc_we,
  input  logic [31:0]  gcc_addr,
  input  logic [7:0]   gcc_half,
  input  logic [127:0] gcc_data,
  input  logic         dt_we,
  input  logic [9:0]   dt_point,
  input  logic [63:0]  dt_data,
  input  logic         grid_start,
  output logic         grid_done,
  output logic [9:0]   best_point,
  output logic [23:0]  best_score,
  input  logic [5:0]   separation,
  output logic         second_found,
  output logic [9:0]   second_point,
  output logic [23:0]  second_score
);

  logic         read_enable;
  logic [9:0]   read_point;
  logic [63:0]  delays;
  logic [63:0]  word;
  logic         half_start;
  logic [3:0]   gcc_read_enable;
  logic [31:0]  gcc_read_address;
  logic [127:0] gcc_read_data;
  logic [1:0]   sum_valid;
  logic [47:0]  sums;

  gcc_store u_gcc_store (
    .clk          (clk_if),
    .gcc_we       (gcc_we),
    .gcc_addr     (gcc_addr),
    .gcc_half     (gcc_half),
    .gcc_data     (gcc_data),
    .read_enable  (gcc_read_enable),
    .read_address (gcc_read_address),
    .read_data    (gcc_read_data)
  );

  delay_table u_delay_table (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .dt_we       (dt_we),
    .dt_point    (dt_point),
    .dt_data     (dt_data),
    .read_enable (read_enable),
    .read_point  (read_point),
    .read_data   (delays)
  );

  grid_engine #(
    .TALKERS (TALKERS)
  ) u_engine (
    .clk         (clk_grid[0]),
    .rst_n       (rst_n),
    .grid_start  (grid_start),
    .grid_done   (grid_done),
    .best_point  (best_point),
    .best_score  (best_score),
    .read_enable (read_enable),
    .read_point  (read_point),
    .half_start  (half_start),
    .sum_valid   (sum_valid),
    .sums        (sums),
    .separation   (separation),
    .second_found (second_found),
    .second_point (second_point),
    .second_score (second_score)
  );

  // one delay word for both halves
  // It runs on the first half's clock, whose gate is open whenever the second half's is.
  always_ff @(posedge clk_grid[0]) begin
    if (half_start) begin
      word <= delays;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    grid_half #(
      .HALF (half)
    ) u_half (
      .clk          (clk_grid[half]),
      .rst_n        (rst_n),
      .start        (half_start),
      .delays       (word),
      .read_enable  (gcc_read_enable[2*half +: 2]),
      .read_address (gcc_read_address[16*half +: 16]),
      .read_data    (gcc_read_data[64*half +: 64]),
      .sum_valid    (sum_valid[half]),
      .sum          (sums[24*half +: 24])
    );
  end

endmodule
