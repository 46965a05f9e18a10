`timescale 1ns / 1ps

module sequencer_tb;

  localparam int LANES = 2;

  logic             clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             soft_reset = 1'b0;
  logic             test_mode = 1'b0;
  logic             proc_rst_n;
  logic             hop_end = 1'b0;
  logic [15:0]      hop_number = 16'd0;
  logic [31:0]      energy_max = 32'd0;
  logic [31:0]      energy_threshold = 32'd1000;
  logic             snap_start;
  logic             snap_done = 1'b0;
  logic             xf_start;
  logic             xf_done = 1'b0;
  logic             grid_start;
  logic             grid_done = 1'b0;
  logic [9:0]       best_point = 10'd0;
  logic [23:0]      best_score = 24'd0;
  logic             update;
  logic             processed;
  logic [9:0]       track_point = 10'd0;
  logic [9:0]       az_f = 10'd0;
  logic [7:0]       track_flags = 8'd0;
  logic             report_we;
  logic [127:0]     report;
  logic             busy;
  logic [15:0]      overrun_count;
  logic             enable_if;
  logic [LANES-1:0] enable_lane;
  logic [1:0]       enable_grid;

  sequencer #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .soft_reset       (soft_reset),
    .test_mode        (test_mode),
    .proc_rst_n       (proc_rst_n),
    .hop_end          (hop_end),
    .hop_number       (hop_number),
    .energy_max       (energy_max),
    .energy_threshold (energy_threshold),
    .snap_start       (snap_start),
    .snap_done        (snap_done),
    .xf_start         (xf_start),
    .xf_done          (xf_done),
    .grid_start       (grid_start),
    .grid_done        (grid_done),
    .best_point       (best_point),
    .best_score       (best_score),
    .update           (update),
    .processed        (processed),
    .track_point      (track_point),
    .az_f             (az_f),
    .track_flags      (track_flags),
    .report_we        (report_we),
    .report           (report),
    .busy             (busy),
    .overrun_count    (overrun_count),
    .enable_if        (enable_if),
    .enable_lane      (enable_lane),
    .enable_grid      (enable_grid)
  );

  always #3.2552 clk = ~clk;

  int          failures = 0;
  int          reports = 0;
  int          updates = 0;
  int          xf_delay = 60;
  logic [127:0] last_report;
  logic         last_processed;
  logic         previous_lane = 1'b0;
  logic [1:0]   previous_grid = 2'b00;

  task automatic fail(string text);
    $display("FAIL: %s at %0t", text, $time);
    failures++;
  endtask

  // stub units answering the handshakes
  initial begin
    forever begin
      @(posedge clk);
      if (snap_start) begin
        repeat (20) @(posedge clk);
        #0.5 snap_done = 1'b1;
        @(posedge clk);
        #0.5 snap_done = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (xf_start) begin
        repeat (xf_delay) @(posedge clk);
        #0.5 xf_done = 1'b1;
        @(posedge clk);
        #0.5 xf_done = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (grid_start) begin
        repeat (30) @(posedge clk);
        #0.5;
        grid_done = 1'b1;
        best_point = 10'($urandom);
        best_score = 24'($urandom);
        @(posedge clk);
        #0.5 grid_done = 1'b0;
      end
    end
  end

  // tracker stub on the gated grid clock
  always @(posedge clk) begin
    if (update && enable_grid[0]) begin
      updates++;
      last_processed = processed;
      #0.5;
      track_point = 10'($urandom);
      az_f = 10'($urandom);
      track_flags = 8'($urandom) & 8'hBD;
    end
  end

  // gates open a cycle ahead of their units
  always @(posedge clk) begin
    if (xf_start && !(enable_if && &enable_lane && previous_lane)) begin
      fail("xf_start without open lane clocks");
    end
    if (grid_start && !(enable_if && &enable_grid && &previous_grid)) begin
      fail("grid_start without open grid clocks");
    end
    if (update && !(enable_grid[0] && previous_grid[0])) begin
      fail("update without an open tracker clock");
    end
    if (proc_rst_n === 1'b0 && !(enable_if && &enable_lane && &enable_grid) && core_rst_n) begin
      fail("gates closed in processing reset");
    end
    if (report_we) begin
      reports++;
      last_report = report;
    end
    previous_lane = &enable_lane;
    previous_grid = enable_grid;
  end

  // gates closed between hops, and in a gated hop all but the tracker's
  logic idle_before = 1'b0;
  logic released_before = 1'b0;
  logic snapshot_seen = 1'b0;

  always @(posedge clk) begin
    if (idle_before && proc_rst_n === 1'b1 && !busy && (enable_if || |enable_lane || |enable_grid)) begin
      fail($sformatf("gate open between hops: if %b, lanes %b, grid %b", enable_if, enable_lane, enable_grid));
    end
    if (released_before && proc_rst_n === 1'b1 && !snapshot_seen && (enable_if || |enable_lane || enable_grid[1])) begin
      fail($sformatf("gate open in a gated hop: if %b, lanes %b, grid %b", enable_if, enable_lane, enable_grid));
    end
    released_before = proc_rst_n === 1'b1 && core_rst_n === 1'b1;
    idle_before = released_before && !busy;
    if (proc_rst_n !== 1'b1 || report_we) begin
      snapshot_seen = 1'b0;
    end else if (snap_start) begin
      snapshot_seen = 1'b1;
    end
  end

  task automatic end_hop(logic [31:0] energy);
    @(posedge clk);
    #0.5;
    hop_number = hop_number + 16'd1;
    energy_max = energy;
    hop_end = 1'b1;
    @(posedge clk);
    #0.5;
    hop_end = 1'b0;
  endtask

  task automatic wait_idle(int limit);
    int count = 0;
    while (busy && count < limit) begin
      @(posedge clk);
      count++;
    end
    #0.5;
    if (busy) begin
      fail("still busy");
    end
  endtask

  task automatic check_report(logic processed_hop, logic skipped, logic [31:0] energy);
    logic [7:0] flags = track_flags | {1'b0, skipped, 4'd0, processed_hop, 1'b0};
    logic [127:0] want;
    want[31:0] = {flags, 8'd0, hop_number};
    want[63:32] = {2'd0, processed_hop ? best_point : 10'd0, az_f, track_point};
    want[95:64] = processed_hop ? 32'($signed(best_score)) : 32'd0;
    want[127:96] = energy;
    if (last_report !== want) begin
      fail($sformatf("report %h, expected %h", last_report, want));
    end
    if (last_processed !== processed_hop) begin
      fail($sformatf("tracker processed %b, expected %b", last_processed, processed_hop));
    end
  endtask

  initial begin
    int count;

    repeat (3) @(posedge clk);
    #0.5;
    if (proc_rst_n !== 1'b0 || !(enable_if && &enable_lane && &enable_grid)) begin
      fail("gates not open in reset");
    end
    core_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.5;
    if (proc_rst_n !== 1'b1 || enable_if || |enable_lane || |enable_grid || busy) begin
      fail("not idle after reset");
    end

    // gated hop: tracker updated and report written at once
    end_hop(32'd999);
    if (snap_start) begin
      fail("gated hop started a snapshot");
    end
    count = 0;
    while (!report_we && count < 10) begin
      @(posedge clk);
      count++;
    end
    if (count > 3) begin
      fail($sformatf("gated report after %0d cycles", count));
    end
    @(posedge clk);
    check_report(1'b0, 1'b0, 32'd999);
    if (reports != 1 || updates != 1) begin
      fail("gated hop: one report and one update expected");
    end

    // processed hop
    @(posedge clk);
    #0.5;
    hop_number = hop_number + 16'd1;
    energy_max = 32'd1000;
    hop_end = 1'b1;
    #0.1;
    if (!snap_start) begin
      fail("snapshot not started in the hop_end cycle");
    end
    @(posedge clk);
    #0.5;
    hop_end = 1'b0;
    if (!enable_if || !busy) begin
      fail("interface clock not open after the start");
    end
    wait_idle(1000);
    check_report(1'b1, 1'b0, 32'd1000);

    // hops that end in flight: a passing one is skipped, a gated one ignored,
    // and the next report written carries the flag
    end_hop(32'hFFFF_FFFF);
    repeat (10) @(posedge clk);
    end_hop(32'd5000);
    repeat (30) @(posedge clk);
    end_hop(32'd10);
    if (overrun_count !== 16'd1) begin
      fail($sformatf("overrun count %0d after one skip", overrun_count));
    end
    hop_number = hop_number - 16'd2;
    wait_idle(1000);
    check_report(1'b1, 1'b1, 32'hFFFF_FFFF);
    hop_number = hop_number + 16'd2;
    end_hop(32'd2000);
    wait_idle(1000);
    check_report(1'b1, 1'b0, 32'd2000);
    end_hop(32'd20);
    wait_idle(1000);
    check_report(1'b0, 1'b0, 32'd20);
    if (reports != 5 || updates != 5) begin
      fail($sformatf("%0d reports and %0d updates, 5 expected", reports, updates));
    end

    // soft reset abandons a hop in flight
    end_hop(32'd3000);
    repeat (40) @(posedge clk);
    #0.5;
    soft_reset = 1'b1;
    repeat (2) @(posedge clk);
    #0.5;
    if (proc_rst_n !== 1'b0 || busy || !(enable_if && &enable_lane && &enable_grid)) begin
      fail("soft reset: not reset with gates open");
    end
    repeat (100) @(posedge clk);
    #0.5;
    soft_reset = 1'b0;
    repeat (2) @(posedge clk);
    #0.5;
    if (proc_rst_n !== 1'b1 || busy || enable_if || |enable_lane || |enable_grid) begin
      fail("soft reset: not idle after release");
    end
    if (reports != 5 || overrun_count !== 16'd1) begin
      fail("soft reset: report written or count lost");
    end
    end_hop(32'd4000);
    wait_idle(1000);
    check_report(1'b1, 1'b0, 32'd4000);

    // overrun count saturates
    xf_delay = 66000;
    end_hop(32'd4000);
    repeat (30) @(posedge clk);
    #0.5;
    hop_end = 1'b1;
    repeat (65600) @(posedge clk);
    #0.5;
    hop_end = 1'b0;
    if (overrun_count !== 16'hFFFF) begin
      fail($sformatf("overrun count %h, not saturated", overrun_count));
    end
    wait_idle(2000);
    check_report(1'b1, 1'b1, 32'd4000);
    xf_delay = 60;

    // scan mode takes the core reset directly
    test_mode = 1'b1;
    soft_reset = 1'b1;
    repeat (3) @(posedge clk);
    #0.5;
    if (proc_rst_n !== 1'b1) begin
      fail("test mode: processing reset not from the core reset");
    end
    soft_reset = 1'b0;
    test_mode = 1'b0;
    repeat (3) @(posedge clk);

    if (failures == 0) begin
      $display("PASS sequencer_tb");
    end else begin
      $display("FAIL sequencer_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
