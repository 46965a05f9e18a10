`timescale 1ns/1ps

module pair_tb;

  localparam int DEPTH = 1 << 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic        grid_start = 1'b0;
  logic        update = 1'b0;
  logic        processed = 1'b0;
  logic        found = 1'b0;
  logic [9:0]  first_point = '0;
  logic [23:0] first_score = '0;
  logic [9:0]  second_point = '0;
  logic [23:0] second_score = '0;
  logic [23:0] score_min = '0;
  logic [5:0]  jump_dist = '0;
  logic [5:0]  separation = '0;
  logic [3:0]  jump_hops = '0;
  logic [3:0]  hold_hops = '0;
  logic [2:0]  smooth_shift = '0;

  logic [23:0] score_min_hop;
  logic [5:0]  jump_dist_hop;
  logic        exchanged;
  logic        found_out;
  logic [1:0]  given;
  logic [9:0]  point [2];
  logic [23:0] score [2];
  logic        valid [2];
  logic [9:0]  track_point [2];
  logic [9:0]  az_f [2];
  logic [7:0]  flags [2];

  logic [191:0] hops [DEPTH];
  logic [191:0] hop;
  string file;
  int count;

  track_assign u_assign (
    .clk            (clk),
    .rst_n          (rst_n),
    .grid_start     (grid_start),
    .processed      (processed),
    .first_point    (first_point),
    .first_score    (first_score),
    .second_found   (found),
    .second_point   (second_point),
    .second_score   (second_score),
    .track_valid    ({valid[1], valid[0]}),
    .track0_azimuth (track_point[0][5:0]),
    .track1_azimuth (track_point[1][5:0]),
    .score_min      (score_min),
    .jump_dist      (jump_dist),
    .separation     (separation),
    .score_min_hop  (score_min_hop),
    .jump_dist_hop  (jump_dist_hop),
    .exchanged      (exchanged),
    .found          (found_out),
    .given          (given),
    .point0         (point[0]),
    .score0         (score[0]),
    .point1         (point[1]),
    .score1         (score[1])
  );

  for (genvar t = 0; t < 2; t++) begin : g_track
    tracker u_tracker (
      .clk          (clk),
      .rst_n        (rst_n),
      .update       (update),
      .processed    (given[t]),
      .point        (point[t]),
      .score        (score[t]),
      .score_min    (score_min_hop),
      .jump_dist    (jump_dist_hop),
      .jump_hops    (jump_hops),
      .hold_hops    (hold_hops),
      .smooth_shift (smooth_shift),
      .valid        (valid[t]),
      .track_point  (track_point[t]),
      .az_f         (az_f[t]),
      .flags        (flags[t])
    );
  end

  always #3.2552 clk = ~clk;

  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("hops=%s", file)) begin
      file = "build/grid/unit/tracker/pairs.hex";
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 0;
    end
    $readmemh(file, hops);
    step(3);
    rst_n = 1'b1;
    step(2);

    for (int i = 0; i < count; i++) begin
      hop = hops[i];

      // settings are taken at grid_start, and a later write must not reach this hop
      processed = hop[0];
      score_min = hop[93:70];
      jump_dist = hop[123:118];
      separation = hop[135:130];
      jump_hops = hop[139:136];
      hold_hops = hop[143:140];
      smooth_shift = hop[146:144];
      if (processed) begin
        grid_start = 1'b1;
        step(1);
        grid_start = 1'b0;
        score_min = hop[117:94];
        jump_dist = hop[129:124];
      end

      // refined points stand still from the end of the pass to the update
      found = hop[1];
      first_point = hop[11:2];
      first_score = hop[35:12];
      second_point = hop[45:36];
      second_score = hop[69:46];
      step(1 + (i % 3));
      update = 1'b1;
      step(1);
      update = 1'b0;
      $display("HOP %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", i, exchanged, flags[0], flags[1],
               track_point[0], track_point[1], az_f[0], az_f[1], point[0], score[0], point[1], score[1]);
      step(1);
      first_point = $urandom;
      second_point = $urandom;
    end
    $display("END");
    $finish;
  end

endmodule
