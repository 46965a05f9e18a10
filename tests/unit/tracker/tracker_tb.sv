`timescale 1ns/1ps

module tracker_tb;

  localparam int DEPTH = 1 << 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic        update = 1'b0;
  logic        processed = 1'b0;
  logic [9:0]  point = '0;
  logic [23:0] score = '0;
  logic [23:0] score_min = '0;
  logic [5:0]  jump_dist = '0;
  logic [3:0]  jump_hops = '0;
  logic [3:0]  hold_hops = '0;
  logic [2:0]  smooth_shift = '0;
  logic        valid;
  logic [9:0]  track_point;
  logic [9:0]  az_f;
  logic [7:0]  flags;

  logic [127:0] hops [DEPTH];
  logic [127:0] hop;
  logic [30:0]  seen;
  string file;
  int count;

  tracker dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .update       (update),
    .processed    (processed),
    .point        (point),
    .score        (score),
    .score_min    (score_min),
    .jump_dist    (jump_dist),
    .jump_hops    (jump_hops),
    .hold_hops    (hold_hops),
    .smooth_shift (smooth_shift),
    .valid        (valid),
    .track_point  (track_point),
    .az_f         (az_f),
    .flags        (flags)
  );

  always #3.2552 clk = ~clk;

  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("hops=%s", file)) begin
      file = "build/grid/unit/tracker/hops.hex";
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 0;
    end
    $readmemh(file, hops);
    step(2);
    rst_n = 1'b1;
    step(1);

    for (int index = 0; index < count; index++) begin
      hop = hops[index];

      // reset in the middle of a sequence
      if (hop[100]) begin
        rst_n = 1'b0;
        step(2);
        rst_n = 1'b1;
        $display("RESET %0d %0d %0d %0d %0d", index, valid, track_point, az_f, flags);
      end

      score_min = hop[64 +: 24];
      jump_dist = hop[40 +: 6];
      jump_hops = hop[32 +: 4];
      hold_hops = hop[28 +: 4];
      smooth_shift = hop[24 +: 3];
      processed = hop[99];
      point = hop[88 +: 10];
      score = hop[0 +: 24];
      update = 1'b1;
      step(1);
      update = 1'b0;
      $display("HOP %0d %0d %0d %0d %0d", index, valid, track_point, az_f, flags);
      seen = {valid, track_point, az_f, flags};

      // outputs hold while other hops' inputs change
      for (int gap = 0; gap < int'(hop[16 +: 4]); gap++) begin
        processed = $urandom;
        point = $urandom;
        score = $urandom;
        score_min = $urandom;
        step(1);
        if ({valid, track_point, az_f, flags} !== seen) begin
          $display("HOLD_ERROR %0d", index);
        end
      end
    end
    $display("END");
    $finish;
  end

endmodule
