`timescale 1ns / 1ps

module clocking_tb;

  logic       core_clk = 1'b0;
  logic       tdm_bclk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       tdm_data = 1'b0;
  logic       tdm_fsync = 1'b0;
  logic       ring_in = 1'b0;
  logic       ring_out;
  logic       report_ready;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  arnprior_core dut (
    .core_clk     (core_clk),
    .tdm_bclk     (tdm_bclk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .tdm_data     (tdm_data),
    .tdm_fsync    (tdm_fsync),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .report_ready (report_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #3.2552 core_clk = ~core_clk;
  always #3.4 tdm_bclk = ~tdm_bclk;
  always #50 ring_clk = ~ring_clk;

  // edges of the five gated clocks
  localparam int GATES = 5;

  string gate_name [GATES] = '{"clk_if", "clk_lane[0]", "clk_lane[1]", "clk_grid[0]", "clk_grid[1]"};
  int    edges [GATES];
  int    failures = 0;
  int    reports = 0;

  always @(posedge dut.clk_if) edges[0]++;
  always @(posedge dut.clk_lane[0]) edges[1]++;
  always @(posedge dut.clk_lane[1]) edges[2]++;
  always @(posedge dut.clk_grid[0]) edges[3]++;
  always @(posedge dut.clk_grid[1]) edges[4]++;

  always @(posedge report_ready) reports++;

  task automatic fail(string text);
    $display("FAIL: %s at %0t", text, $time);
    failures++;
  endtask

  task automatic clear_edges();
    for (int g = 0; g < GATES; g++) begin
      edges[g] = 0;
    end
  endtask

  // every gate passes every core_clk edge, or none
  task automatic expect_gates(string phase, bit running, int cycles);
    repeat (4) @(negedge core_clk);
    clear_edges();
    repeat (cycles) @(negedge core_clk);
    for (int g = 0; g < GATES; g++) begin
      if (running && edges[g] != cycles) begin
        fail($sformatf("%s: %s passed %0d of %0d edges", phase, gate_name[g], edges[g], cycles));
      end
      if (!running && edges[g] != 0) begin
        fail($sformatf("%s: %s passed %0d edges, expected none", phase, gate_name[g], edges[g]));
      end
    end
  endtask

  // TDM frames of zero samples, frame sync on the first bit of slot 0
  task automatic send_frames(int frames);
    for (int f = 0; f < frames; f++) begin
      for (int b = 0; b < 256; b++) begin
        @(negedge tdm_bclk);
        tdm_fsync = b == 0;
        tdm_data = 1'b0;
      end
    end
    @(negedge tdm_bclk);
    tdm_fsync = 1'b0;
  endtask

  initial begin
    // gates open while the core is in reset
    expect_gates("core reset", 1'b1, 40);

    @(negedge core_clk);
    rst_n = 1'b1;
    expect_gates("idle", 1'b0, 3000);

    // scan_en opens every gate; test_mode alone leaves each gate to its functional enable
    @(negedge core_clk);
    scan_en = 1'b1;
    expect_gates("scan_en high", 1'b1, 200);
    @(negedge core_clk);
    scan_en = 1'b0;
    expect_gates("scan_en low again", 1'b0, 200);

    @(negedge core_clk);
    test_mode = 1'b1;
    expect_gates("test_mode high, scan_en low", 1'b0, 200);
    @(negedge core_clk);
    scan_en = 1'b1;
    expect_gates("test_mode and scan_en high", 1'b1, 200);
    @(negedge core_clk);
    scan_en = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b0;
    expect_gates("test_mode low again", 1'b0, 200);

    // A hop below the reset threshold only opens the tracker's gate for its update, which
    // takes a few cycles at the hop end.
    clear_edges();
    send_frames(170);
    repeat (200) @(negedge core_clk);
    if (reports != 1) begin
      fail($sformatf("%0d reports after one gated hop, expected 1", reports));
    end
    for (int g = 0; g < GATES; g++) begin
      if (g == 3 && (edges[g] == 0 || edges[g] > 8)) begin
        fail($sformatf("gated hop: %s passed %0d edges, expected 1 to 8", gate_name[g], edges[g]));
      end
      if (g != 3 && edges[g] != 0) begin
        fail($sformatf("gated hop: %s passed %0d edges, expected none", gate_name[g], edges[g]));
      end
    end
    $display("gated hop: tracker gate passed %0d edges", edges[3]);
    expect_gates("idle after the hop", 1'b0, 3000);

    if (failures == 0) begin
      $display("PASS clocking_tb");
    end else begin
      $display("FAIL clocking_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
