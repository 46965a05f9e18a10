--- a/rtl/sample_writer.sv
+++ b/rtl/sample_writer.sv
@@ -22,6 +22,7 @@
 
   logic        toggle_sync;
   logic        toggle_seen;
+  logic [1:0]  settle_count;
   logic        frame_arrived;
   logic [95:0] holding;
 
@@ -62,15 +63,22 @@
     .q     (toggle_sync)
   );
 
+  // After the core's reset the edge detector follows the synchronized toggle for three cycles without
+  // acting on it, so a toggle left from a frame that completed while the core was held in reset is
+  // never taken or counted.
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       toggle_seen <= 1'b0;
+      settle_count <= 2'd0;
     end else begin
       toggle_seen <= toggle_sync;
+      if (settle_count != 2'd3) begin
+        settle_count <= settle_count + 2'd1;
+      end
     end
   end
 
-  assign frame_arrived = toggle_sync ^ toggle_seen;
+  assign frame_arrived = (toggle_sync ^ toggle_seen) & (settle_count == 2'd3);
 
   // a frame is dropped in soft reset, or while the holding register is still full;
   // the register is free again in the last step of its frame
--- a/tb/arnprior_tb.sv
+++ b/tb/arnprior_tb.sv
@@ -213,6 +213,8 @@
   endtask
 
   // tdm transmitter
+  localparam int SOURCE_RAMP = 3;
+
   int tdm_source = 0;
   int tdm_next = 0;
   int tdm_last = 0;
@@ -245,6 +247,8 @@
     logic [95:0] word;
     if (tdm_source == 1)
       return case_tdm[index];
+    if (tdm_source == SOURCE_RAMP)
+      return {84'd0, 12'(index)};
     for (int m = 0; m < 8; m++)
       word[12 * m +: 12] = generated_sample(index, m);
     return word;
@@ -1716,10 +1720,6 @@
     rst_n = 1'b1;
     release_time = $realtime;
     play(2, 0, 8 * HOP_FRAMES);
-
-    // Frames are counted from here, not from the core's release: a frame that the tdm domain completes
-    // while the core is still held crosses when the core starts and counts in its first hop.
-    restart_frames();
     fork
       begin
         repeat (3)
@@ -1741,6 +1741,12 @@
     @(posedge core_clk);
     @(posedge core_clk);
     release_core = $realtime;
+
+    // A frame that completes while the core is held is dropped without a count, so frames are counted
+    // from the core's release. The release must stay clear of frame ends, where either outcome is right.
+    restart_frames();
+    if (line_bit > 251 || (line_bit >= 0 && line_bit < 4))
+      fail($sformatf("the core's release came at tdm frame bit %0d, too near a frame end", line_bit));
     while (done_seq != seq)
       @(negedge ring_clk);
     sampled = ring_end_time - ring_period / 2.0;
@@ -1760,6 +1766,9 @@
     if (report[31:0] !== 32'h00000001)
       fail($sformatf("first report after core reset has word 0 0x%08h, expected hop 1 without flags",
                      report[31:0]));
+    wait_frames(HOP_FRAMES);
+    if (report[127:96] !== hop_energy[1][31:0])
+      fail($sformatf("first report after core reset has word 3 %0d, expected %0d", report[127:96], hop_energy[1]));
 
     // ring domain held in reset
     ring_flush();
@@ -1810,6 +1819,155 @@
     check_status(32'd0, "after the report written in ring reset was read");
   endtask
 
+  // frames in core reset
+  function automatic longint ramp_energy(input int first);
+    longint total;
+    total = 0;
+    for (int n = first; n < first + HOP_FRAMES; n++)
+      total += square(12'(n));
+    return total;
+  endfunction
+
+  function automatic int ramp_first_frame(input logic [31:0] energy);
+    for (int first = 0; first < 4 * HOP_FRAMES; first++)
+      if (ramp_energy(first) == longint'(energy))
+        return first;
+    return -1;
+  endfunction
+
+  // rst_n pulse with core_clk stopped, after which the ramp starts on the third tdm_bclk edge
+  task automatic reset_core_held();
+    allow_core_cycles(3.0 * HOP_FRAMES * 256.0 + 2.0e4);
+    stop_tdm();
+    rst_n = 1'b0;
+    core_hold = 1'b1;
+    echo_on = 1'b0;
+    rise_check = 1'b0;
+    repeat (4)
+      @(posedge ring_clk);
+    repeat (4)
+      @(posedge tdm_bclk);
+    @(negedge tdm_bclk);
+    ready_expected = -1;
+    restart_reports();
+    new_reports = 0;
+    restart_frames();
+    rst_n = 1'b1;
+    release_time = $realtime;
+    fork
+      begin
+        repeat (3)
+          @(posedge ring_clk);
+        echo_on = 1'b1;
+        rise_check = 1'b1;
+      end
+    join_none
+    @(posedge tdm_bclk);
+    @(posedge tdm_bclk);
+    play(SOURCE_RAMP, 0, MAX_FRAMES);
+  endtask
+
+  task automatic release_core_hold(output realtime released);
+    core_hold = 1'b0;
+    @(posedge core_clk);
+    @(posedge core_clk);
+    released = $realtime;
+    restart_frames();
+  endtask
+
+  task automatic read_ramp_report(input int hop, input string when, output logic [31:0] energy, output int first);
+    logic [127:0] report;
+    logic [127:0] report1;
+    read_waiting(report, report1);
+    energy = report[127:96];
+    first = ramp_first_frame(energy);
+    if (report[31:0] !== 32'(hop))
+      fail($sformatf("REPORT0_W0 reads 0x%08h %s, expected 0x%08h", report[31:0], when, hop));
+  endtask
+
+  function automatic void expect_ramp(input int hop, input logic [31:0] energy, input int first, input int low,
+                                      input int high, input string when);
+    string held;
+    string wanted;
+    if (first >= low && first <= high)
+      return;
+    if (first < 0)
+      held = $sformatf("which no %0d consecutive frames give", HOP_FRAMES);
+    else
+      held = $sformatf("the energy of frames %0d to %0d", first, first + HOP_FRAMES - 1);
+    wanted = $sformatf("%0d, frames %0d to %0d", ramp_energy(low), low, low + HOP_FRAMES - 1);
+    if (high != low)
+      wanted = $sformatf("%s, or %0d, frames %0d to %0d", wanted, ramp_energy(high), high, high + HOP_FRAMES - 1);
+    fail($sformatf("hop %0d REPORT0_W3 reads %0d %s, %s; expected %s", hop, energy, when, held, wanted));
+  endfunction
+
+  task automatic run_core_held_frames();
+    realtime released;
+    realtime last_bit;
+    real offset;
+    logic [31:0] energy;
+    int first;
+    int hop_first;
+    bit taken_seen;
+    start_clocks(core_period, core_period, core_period);
+    expect_mode = EXPECT_NONE;
+    contiguous = 1'b1;
+
+    // whole frames in core reset, then the core starts about 100 bits later
+    for (int held = 1; held <= 2; held++) begin
+      string when;
+      when = $sformatf("after %0d frames in core reset", held);
+      if (held == 1)
+        when = "after one frame in core reset";
+      reset_core_held();
+      wait_frames(held);
+      repeat (100)
+        @(posedge tdm_bclk);
+      release_core_hold(released);
+      for (int hop = 1; hop <= 2; hop++) begin
+        wait_announced(hop * HOP_FRAMES, $sformatf("hop %0d %s", hop, when));
+        hop_first = held + (hop - 1) * HOP_FRAMES;
+        read_ramp_report(hop, when, energy, first);
+        expect_ramp(hop, energy, first, hop_first, hop_first, when);
+        $display("hop %0d %s holds frames %0d to %0d of the ramp", hop, when, first, first + HOP_FRAMES - 1);
+      end
+      check_register(REG_DROP_COUNT, 32'd0, {"DROP_COUNT ", when});
+      check_register(REG_SYNC_ERRORS, 32'd0, {"SYNC_ERRORS ", when});
+    end
+
+    // Frame 0 ends on either side of the core's release. It must be dropped when its last bit is sampled
+    // more than four core cycles before the release and taken when more than four after. Nearer the
+    // release either is right, since the synchronizer cannot tell a toggle left from reset from a new one.
+    taken_seen = 1'b0;
+    for (int shift = -6; shift <= 6; shift++) begin
+      string when;
+      string outcome;
+      reset_core_held();
+      wait (line_bit == 0);
+      last_bit = $realtime + 255.5 * tdm_period;
+      repeat (254 - shift)
+        @(negedge tdm_bclk);
+      release_core_hold(released);
+      offset = (last_bit - released) / core_period;
+      when = $sformatf("with frame 0 ending %0.2f core cycles after the core's release", offset);
+      while (report_ready !== 1'b1)
+        @(negedge ring_clk);
+      read_ramp_report(1, when, energy, first);
+      expect_ramp(1, energy, first, offset < -4.0 ? 1 : 0, offset > 4.0 ? 0 : 1, when);
+      outcome = "neither";
+      if (first == 0)
+        outcome = "taken";
+      if (first == 1)
+        outcome = "dropped";
+      $display("frame 0 ends %0.2f core cycles after the core's release: %s", offset, outcome);
+      if (first == 0)
+        taken_seen = 1'b1;
+      else if (first == 1 && taken_seen)
+        fail($sformatf("frame 0 was dropped %s, after an earlier release took it", when));
+      check_register(REG_DROP_COUNT, 32'd0, {"DROP_COUNT ", when});
+    end
+  endtask
+
   // gate-level runs fill every variable at random, so the bench clears its own state first
   task automatic clear_state();
     restart_reports();
@@ -1859,7 +2017,10 @@
       "errors": run_errors();
       "report_race": run_report_race();
       "event_ready": run_event_ready();
-      "event_resets": run_event_resets();
+      "event_resets": begin
+        run_event_resets();
+        run_core_held_frames();
+      end
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
