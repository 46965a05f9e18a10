diff -ruN a/rtl/arnprior_core.sv b/rtl/arnprior_core.sv
--- a/rtl/arnprior_core.sv
+++ b/rtl/arnprior_core.sv
@@ -99,7 +99,7 @@
   logic             response_toggle;
   logic [31:0]      response_data;
   logic             core_ready;
-  logic             report_unread;
+  logic             ready_flag;
   logic             soft_reset;
   logic [31:0]      energy_threshold;
   logic [23:0]      score_min;
@@ -399,7 +399,7 @@
     .overrun_count    (overrun_count),
     .drop_count       (drop_count),
     .sync_errors_gray (sync_errors_gray),
-    .report_unread    (report_unread),
+    .ready_flag       (ready_flag),
     .soft_reset       (soft_reset),
     .energy_threshold (energy_threshold),
     .score_min        (score_min),
@@ -420,7 +420,7 @@
     .ring_in         (ring_in),
     .ring_out        (ring_out),
     .report_ready    (report_ready),
-    .report_unread   (report_unread),
+    .report_unread   (ready_flag),
     .core_ready      (core_ready),
     .request_toggle  (request_toggle),
     .request_write   (request_write),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -16,7 +16,7 @@
   input  logic [15:0]  overrun_count,
   input  logic [15:0]  drop_count,
   input  logic [7:0]   sync_errors_gray,
-  output logic         report_unread,
+  output logic         ready_flag,
   output logic         soft_reset,
   output logic [31:0]  energy_threshold,
   output logic [23:0]  score_min,
@@ -32,6 +32,8 @@
 );
 
   localparam logic [31:0] CHIP_ID = 32'h4152_5031;
+  // flags lost, new and jump
+  localparam logic [7:0] EVENT_FLAGS = 8'hA8;
   localparam int REGISTERS = 24;
   localparam int ADDRESS_ID = 'h00;
   localparam int ADDRESS_CONTROL = 'h01;
@@ -77,6 +79,13 @@
   logic [31:0]          register_value [REGISTERS];
   logic [31:0]          read_value;
   logic [31:0]          second_word [4];
+  logic                 report_unread;
+  logic                 report_event;
+  logic                 event_ready;
+  logic                 event_unread;
+  logic                 unread_next;
+  logic                 event_ready_next;
+  logic                 event_unread_next;
 
   // request crossing
   sync_bit u_request_sync (
@@ -210,6 +219,25 @@
     end
   end
 
+  // event flag and the report_ready source
+  // ready_flag takes the next values of the flags and of event_ready, so that it always equals the
+  // flag that event_ready selects and no logic stands between it and the ring synchronizer.
+  assign unread_next = report_we | (report_unread & ~report_read);
+  assign event_unread_next = (report_we & report_event) | (event_unread & ~report_read);
+  assign event_ready_next = write_select[ADDRESS_CONTROL] ? command_data[1] : event_ready;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      event_ready <= 1'b0;
+      event_unread <= 1'b0;
+      ready_flag <= 1'b0;
+    end else begin
+      event_ready <= event_ready_next;
+      event_unread <= event_unread_next;
+      ready_flag <= event_ready_next ? event_unread_next : unread_next;
+    end
+  end
+
   // second report, latched with the first
   if (TALKERS == 2) begin : g_second
     logic [63:0] second_register;
@@ -235,12 +263,16 @@
     assign second_word[1] = {2'd0, second_latch[53:24]};
     assign second_word[2] = {{8{second_latch[77]}}, second_latch[77:54]};
     assign second_word[3] = {30'd0, second_latch[79:78]};
+
+    assign report_event = |(report[31:24] & EVENT_FLAGS) | |(report1[7:0] & EVENT_FLAGS);
   end else begin : g_single
     assign separation = 6'd0;
     assign second_word[0] = 32'd0;
     assign second_word[1] = 32'd0;
     assign second_word[2] = 32'd0;
     assign second_word[3] = 32'd0;
+
+    assign report_event = |(report[31:24] & EVENT_FLAGS);
   end
 
   // sync error count, Gray coded in the tdm domain
@@ -260,14 +292,14 @@
     for (int i = 0; i < REGISTERS; i++)
       register_value[i] = 32'd0;
     register_value[ADDRESS_ID] = CHIP_ID;
-    register_value[ADDRESS_CONTROL] = {31'd0, soft_reset};
+    register_value[ADDRESS_CONTROL] = {30'd0, event_ready, soft_reset};
     register_value[ADDRESS_ENERGY_THRESHOLD] = energy_threshold;
     register_value[ADDRESS_SCORE_MIN] = {8'd0, score_min};
     register_value[ADDRESS_TRACK_PARAMS] = {13'd0, smooth_shift, hold_hops, jump_hops, 2'd0, jump_dist};
     register_value[ADDRESS_DT_ADDR] = {22'd0, dt_address};
     register_value[ADDRESS_DT_DATA_LO] = dt_data_lo;
     register_value[ADDRESS_DT_DATA_HI] = dt_data_hi;
-    register_value[ADDRESS_STATUS] = {30'd0, report_unread, busy};
+    register_value[ADDRESS_STATUS] = {29'd0, event_unread & event_ready, report_unread, busy};
     register_value[ADDRESS_OVERRUN_COUNT] = {16'd0, overrun_count};
     register_value[ADDRESS_DROP_COUNT] = {16'd0, drop_count};
     register_value[ADDRESS_SYNC_ERRORS] = {24'd0, sync_errors};
diff -ruN a/tb/arnprior_tb.sv b/tb/arnprior_tb.sv
--- a/tb/arnprior_tb.sv
+++ b/tb/arnprior_tb.sv
@@ -42,8 +42,12 @@
   localparam int EXPECT_CASE = 1;
   localparam int EXPECT_GATED = 2;
 
+  localparam int FLAG_VALID = 0;
   localparam int FLAG_PROCESSED = 1;
+  localparam int FLAG_JUMP = 3;
+  localparam int FLAG_NEW = 5;
   localparam int FLAG_SKIPPED = 6;
+  localparam int FLAG_LOST = 7;
   localparam int CASE_DUAL = 1;
 
   // pins
@@ -1208,6 +1212,604 @@
     test_mode = 1'b0;
   endtask
 
+  // event reports
+  localparam logic [31:0] EVENT_READY = 32'h00000002;
+  localparam logic [31:0] SOFT_RESET = 32'h00000001;
+  localparam logic [31:0] STATUS_UNREAD = 32'h00000002;
+  localparam logic [31:0] STATUS_EVENT = 32'h00000004;
+  localparam logic [31:0] SCORE_LOWEST = 32'h00800000;
+  localparam logic [31:0] SCORE_HIGHEST = 32'h007FFFFF;
+  localparam logic [31:0] HOLD_NONE = 32'h00020204;
+
+  function automatic bit event_flags(input logic [7:0] flags);
+    return flags[FLAG_NEW] || flags[FLAG_JUMP] || flags[FLAG_LOST];
+  endfunction
+
+  function automatic bit case_event(input int hop);
+    if (event_flags(case_expect[hop - 1][31:24]))
+      return 1'b1;
+    return case_params[6][CASE_DUAL] && event_flags(case_expect1[hop - 1][31:24]);
+  endfunction
+
+  // report_ready level expected at every falling ring edge, or -1
+  int ready_expected = -1;
+  string ready_when = "";
+
+  always @(negedge ring_clk) begin
+    if (ready_expected >= 0 && report_ready !== 1'(ready_expected)) begin
+      fail($sformatf("report_ready is %b, expected %0d %s", report_ready, ready_expected, ready_when));
+      ready_expected = -1;
+    end
+  end
+
+  task automatic expect_ready(input int level, input string when);
+    ready_expected = level;
+    ready_when = when;
+  endtask
+
+  task automatic check_status(input logic [31:0] expected, input string when);
+    check_field(REG_STATUS, 32'hFFFFFFFE, expected, {"STATUS ", when});
+  endtask
+
+  // returns the latest time at which report_ready may follow the write
+  task automatic write_control(input logic [31:0] value, output realtime bound);
+    int seq;
+    ring_post(1'b1, REG_CONTROL, value, 0, seq);
+    while (done_seq != seq)
+      @(negedge ring_clk);
+    bound = ring_end_time - ring_period / 2.0 + 5.0 * ring_period + 6.0 * core_period;
+  endtask
+
+  task automatic control_moves(input logic [31:0] value, input int level, input string when);
+    realtime bound;
+    realtime sampled;
+    ready_expected = -1;
+    write_control(value, bound);
+    sampled = ring_end_time - ring_period / 2.0;
+    while (report_ready !== 1'(level) && $realtime <= bound)
+      @(negedge ring_clk);
+    if (report_ready !== 1'(level))
+      fail($sformatf("report_ready is %b when CONTROL 0x%08h should have reached it, expected %0d %s",
+                     report_ready, value, level, when));
+    else
+      $display("CONTROL 0x%08h: report_ready %s by ring edge %0d after the one that samples bit 63", value,
+               level ? "rose" : "fell", int'(($realtime - ring_period / 2.0 - sampled) / ring_period + 0.5));
+    expect_ready(level, when);
+  endtask
+
+  task automatic control_keeps(input logic [31:0] value, input string when);
+    realtime bound;
+    expect_ready(report_ready === 1'b1 ? 1 : 0, when);
+    write_control(value, bound);
+    while ($realtime <= bound)
+      @(negedge ring_clk);
+  endtask
+
+  // a rise before the given frame has been sent belongs to an earlier report
+  task automatic wait_announced(input int frames, input string what);
+    realtime due;
+    ready_expected = -1;
+    due = 0.0;
+    while (report_ready !== 1'b1) begin
+      @(negedge ring_clk);
+      if (due == 0.0 && frames_done >= frames)
+        due = $realtime + real'(LATENCY_BOUND) * core_period;
+      if (due > 0.0 && $realtime > due) begin
+        fail($sformatf("report_ready did not rise for %s", what));
+        return;
+      end
+    end
+    if (frames_done < frames)
+      fail($sformatf("report_ready rose for %s after %0d frames, before frame %0d", what, frames_done, frames));
+    expect_ready(1, {"with ", what, " unread"});
+  endtask
+
+  task automatic wait_unannounced(input int hop, input string what);
+    expect_ready(0, {"after ", what});
+    wait_frames(hop * HOP_FRAMES);
+    wait_core(LATENCY_BOUND);
+  endtask
+
+  task automatic read_latch(inout logic [127:0] report, output logic [127:0] report1);
+    logic [31:0] word;
+    for (int w = 1; w < 4; w++) begin
+      ring_read(REG_REPORT0_W0 + 8'(w), word);
+      report[32 * w +: 32] = word;
+    end
+    report1 = '0;
+    if (TALKERS == 2) begin
+      for (int w = 0; w < 4; w++) begin
+        ring_read(REG_REPORT1_W0 + 8'(w), word);
+        report1[32 * w +: 32] = word;
+      end
+    end
+  endtask
+
+  // reads the waiting report, after which report_ready must be low within four ring cycles
+  task automatic read_waiting(output logic [127:0] report, output logic [127:0] report1);
+    logic [31:0] word;
+    ready_expected = -1;
+    ring_read(REG_REPORT0_W0, word);
+    w0_end_cycle = ring_cycles;
+    fork
+      begin
+        repeat (4)
+          @(negedge ring_clk);
+        expect_ready(0, "after the read of REPORT0_W0");
+      end
+    join_none
+    report = '0;
+    report[31:0] = word;
+    read_latch(report, report1);
+    take_report(report, report1, 1'b0);
+  endtask
+
+  task automatic run_event_ready();
+    logic [127:0] report;
+    logic [127:0] report1;
+    logic [31:0] value;
+    realtime ready_offset;
+    realtime fall_offset;
+    int first;
+    int old_count;
+    int new_count;
+    int last;
+    int offsets;
+    int seq;
+    offsets = 17;
+    load_case(case_name);
+    if (!case_event(1) || case_event(2) || case_event(3) || !case_event(4) || case_event(5) || !case_event(6))
+      fail($sformatf("case %s no longer gives events in hops 1, 4 and 6 only", case_name));
+    allow_core_cycles(1.2e6 + real'(offsets) * HOP_FRAMES * 256.0);
+    start_clocks(core_period, core_period, core_period);
+    chip_reset();
+    wait_ring_idle(100);
+    rise_check = 1'b0;
+    expect_mode = EXPECT_CASE;
+    contiguous = 1'b0;
+
+    // event_ready reads back
+    check_register(REG_CONTROL, 32'd0, "CONTROL");
+    ring_write(REG_CONTROL, EVENT_READY);
+    check_register(REG_CONTROL, EVENT_READY, "CONTROL with event_ready written");
+    check_status(32'd0, "with event_ready 1 and no report");
+    ring_write(REG_CONTROL, 32'd0);
+    check_register(REG_CONTROL, 32'd0, "CONTROL with event_ready cleared");
+    load_delay_table();
+    configure_in_hop();
+    check_config(case_params[1], " with event reports");
+    expect_ready(0, "before the first report");
+    play(1, 0, case_frames);
+
+    // release 1.0 behaviour with event_ready 0
+    wait_announced(HOP_FRAMES, "the event report of hop 1");
+    check_status(STATUS_UNREAD, "with an event report unread and event_ready 0");
+    check_register(REG_ID, CHIP_ID, "ID");
+    check_register(REG_CONTROL, 32'd0, "CONTROL");
+    check_config(case_params[1], " with an event report unread");
+    check_register(REG_DT_ADDR, 32'd0, "DT_ADDR after 1,024 points");
+    check_register(REG_DT_DATA_LO, case_delays[1023][31:0], "DT_DATA_LO");
+    check_register(REG_DT_DATA_HI, case_delays[1023][63:32], "DT_DATA_HI");
+    check_register(REG_OVERRUN_COUNT, 32'd0, "OVERRUN_COUNT");
+    check_register(REG_DROP_COUNT, 32'd0, "DROP_COUNT");
+    check_register(REG_SYNC_ERRORS, 32'd0, "SYNC_ERRORS");
+    check_register(REG_RING_DROPS, 32'd0, "RING_DROPS");
+    foreach (reserved_reads[i])
+      check_register(reserved_reads[i], 32'd0, "reserved address, or REPORT1 before any read of REPORT0_W0");
+
+    // event_ready changed with both flags set
+    control_keeps(EVENT_READY, "after event_ready was set with both flags set");
+    check_status(STATUS_UNREAD | STATUS_EVENT, "with an event report unread and event_ready 1");
+    control_keeps(32'd0, "after event_ready was cleared with both flags set");
+    check_status(STATUS_UNREAD, "with event_ready cleared again");
+
+    // read with event_ready 0
+    read_waiting(report, report1);
+    control_keeps(EVENT_READY, "after event_ready was set with both flags cleared by a read");
+    check_status(32'd0, "after a read with event_ready 0 and then event_ready set");
+    control_keeps(32'd0, "with no report unread");
+
+    // report without an event
+    wait_announced(2 * HOP_FRAMES, "the report of hop 2, no event, with event_ready 0");
+    control_moves(EVENT_READY, 0, "after event_ready was set with only the unread flag set");
+    check_status(STATUS_UNREAD, "with a report without event unread and event_ready 1");
+    control_moves(32'd0, 1, "after event_ready was cleared with the unread flag set");
+    check_status(STATUS_UNREAD, "with a report without event unread and event_ready 0");
+    control_moves(EVENT_READY, 0, "after event_ready was set again");
+    wait_unannounced(3, "hop 3, no event, with event_ready 1");
+    check_status(STATUS_UNREAD, "after hop 3");
+    wait_announced(4 * HOP_FRAMES, "the event report of hop 4");
+    check_status(STATUS_UNREAD | STATUS_EVENT, "with the event report of hop 4 unread");
+
+    // unread event report overwritten
+    expect_ready(1, "after a report without event replaced an unread event report");
+    wait_frames(5 * HOP_FRAMES);
+    wait_core(LATENCY_BOUND);
+    check_status(STATUS_UNREAD | STATUS_EVENT, "after hop 5 replaced the event report of hop 4");
+    read_waiting(report, report1);
+    if (int'(report[15:0]) != 5 || event_flags(report[31:24]) || event_flags(report1[31:24]))
+      fail($sformatf("the read after hop 5 returned hop %0d with flags %02h", report[15:0], report[31:24]));
+    check_status(32'd0, "after the report of hop 5 was read");
+    wait_announced(6 * HOP_FRAMES, "the event report of hop 6");
+    read_waiting(report, report1);
+    check_status(32'd0, "after the report of hop 6 was read");
+    for (int h = 1; h <= case_reports; h++)
+      if (seen[h] != (h == 1 || h == 5 || h == 6))
+        fail($sformatf("hop %0d was %sread", h, seen[h] ? "" : "not "));
+
+    // Every hop gives an event report: hold_hops is 0 and SCORE_MIN swings between its extremes, so the
+    // track starts and is lost in turn. The first hop gives the two delays, as in report_race.
+    ready_expected = -1;
+    ring_write(REG_TRACK_PARAMS, HOLD_NONE);
+    ring_write(REG_SCORE_MIN, SCORE_LOWEST);
+    ring_write(REG_ENERGY_THRESHOLD, 32'd0);
+    ring_write(REG_CONTROL, EVENT_READY);
+    ring_flush();
+    first = case_reports + 1;
+    last = first + offsets;
+    contiguous = 1'b1;
+    expect_mode = EXPECT_NONE;
+    rise_pending = 1'b0;
+    rise_check = 1'b1;
+    play(2, frames_done, last * HOP_FRAMES);
+    wait_frames(first * HOP_FRAMES);
+    @(posedge report_ready);
+    ready_offset = $realtime - hop_end_time[first];
+    report_lock = 1'b1;
+    ring_post(1'b0, REG_REPORT0_W0, 32'd0, 0, seq);
+    fall_offset = ring_start_time;
+    while (report_ready === 1'b1)
+      @(negedge ring_clk);
+    fall_offset = $realtime - ring_period / 2.0 - fall_offset;
+    while (done_seq != seq)
+      @(negedge ring_clk);
+    w0_end_cycle = ring_cycles;
+    report = '0;
+    report[31:0] = last_read_data;
+    read_latch(report, report1);
+    take_report(report, report1, 1'b0);
+    report_lock = 1'b0;
+    ring_write(REG_SCORE_MIN, report[24 + FLAG_VALID] ? SCORE_HIGHEST : SCORE_LOWEST);
+    $display("event report_ready rises %0.1f ns after the hop end and falls %0.1f ns after a read starts",
+             ready_offset, fall_offset);
+    reader_on = 1'b1;
+
+    // read against event report write
+    old_count = 0;
+    new_count = 0;
+    for (int offset = -8; offset <= 8; offset++) begin
+      realtime target;
+      int hop;
+      bit old;
+      hop = first + 9 + offset;
+      wait_frames(hop * HOP_FRAMES);
+      target = hop_end_time[hop] + ready_offset - fall_offset + real'(offset) * core_period - ring_period;
+      if (target > $realtime)
+        #(target - $realtime);
+      if (report_lock)
+        fail("the report reader was busy when the race read was due");
+      report_lock = 1'b1;
+      read_report(1'b0, report, report1);
+      take_report(report, report1, 1'b0);
+      old = int'(report[15:0]) == hop - 1;
+      ring_read(REG_STATUS, value);
+      report_lock = 1'b0;
+      if (int'(report[15:0]) == hop)
+        new_count++;
+      else if (old && new_count == 0)
+        old_count++;
+      else if (old)
+        fail($sformatf("offset %0d gave the old report after a smaller offset gave the new one", offset));
+      else
+        fail($sformatf("read near the write of hop %0d returned hop %0d", hop, report[15:0]));
+      if (value[2:1] !== (old ? 2'b11 : 2'b00))
+        fail($sformatf("STATUS 0x%08h after a read at offset %0d returned hop %0d", value, offset, report[15:0]));
+      $display("offset %0d cycles from the write of event report %0d: the read returned hop %0d, STATUS 0x%08h",
+               offset, hop, report[15:0], value);
+      for (int i = 0; i < 3000 && (!seen[hop] || report_lock); i++)
+        @(negedge ring_clk);
+      if (!seen[hop])
+        fail($sformatf("event report %0d was not announced after the read returned hop %0d", hop,
+                       report[15:0]));
+      ring_write(REG_SCORE_MIN, seen_report[hop][24 + FLAG_VALID] ? SCORE_HIGHEST : SCORE_LOWEST);
+    end
+    repeat (200)
+      @(negedge ring_clk);
+    if (rise_pending)
+      fail("report_ready rose without a new report");
+    if (old_count == 0 || new_count == 0)
+      fail($sformatf("the sweep did not straddle the report write (%0d old, %0d new)", old_count, new_count));
+    for (int h = first; h <= last; h++)
+      if (seen[h] && !event_flags(seen_report[h][31:24]))
+        fail($sformatf("hop %0d of the sweep gave flags %02h, not an event", h, seen_report[h][31:24]));
+
+    // event in REPORT1 alone
+    if (TALKERS == 2) begin
+      int second_only;
+      reader_on = 1'b0;
+      stop_tdm();
+      while (report_lock)
+        @(negedge ring_clk);
+      case_name = "dual_alternate";
+      load_case(case_name);
+      second_only = 0;
+      for (int h = 1; h <= case_reports; h++)
+        if (!event_flags(case_expect[h - 1][31:24]) && event_flags(case_expect1[h - 1][31:24]))
+          second_only++;
+      if (second_only == 0)
+        fail($sformatf("case %s has no hop with an event in REPORT1 alone", case_name));
+      allow_core_cycles(2.0e5 + real'(case_frames) * 256.0 + 4.0 * LATENCY_BOUND);
+      chip_reset();
+      wait_ring_idle(100);
+      restart_reports();
+      restart_frames();
+      new_reports = 0;
+      contiguous = 1'b0;
+      expect_mode = EXPECT_CASE;
+      latency_on = 1'b1;
+      load_delay_table();
+      configure_in_hop();
+      ring_write(REG_CONTROL, EVENT_READY);
+      check_register(REG_CONTROL, EVENT_READY, "CONTROL");
+      reader_on = 1'b1;
+      play(1, 0, case_frames);
+      wait_frames(case_frames);
+      wait_core(LATENCY_BOUND);
+      while (report_lock)
+        @(negedge ring_clk);
+      for (int h = 1; h <= case_reports; h++)
+        if (seen[h] != case_event(h))
+          fail($sformatf("%s hop %0d (flags %02h and %02h) was %sannounced", case_name, h,
+                         case_expect[h - 1][31:24], case_expect1[h - 1][31:24], seen[h] ? "" : "not "));
+      if (rise_pending)
+        fail("report_ready rose without a new report");
+    end
+  endtask
+
+  // start bit on the first ring edge after the node's release
+  task automatic first_edge_write(input string after);
+    int seq;
+    int edge_index;
+    ring_post(1'b1, REG_CONTROL, EVENT_READY, 0, seq);
+    edge_index = int'((ring_start_time - release_time) / ring_period) + 1;
+    while (done_seq != seq)
+      @(negedge ring_clk);
+    $display("write of event_ready with its start bit on ring edge %0d after %s", edge_index, after);
+    if (edge_index != 3)
+      fail($sformatf("the first frame after %s started on ring edge %0d, not 3", after, edge_index));
+  endtask
+
+  task automatic run_event_resets();
+    logic [127:0] report;
+    logic [127:0] report1;
+    logic [127:0] latched;
+    logic [127:0] latched1;
+    logic [31:0] value;
+    realtime release_core;
+    realtime sampled;
+    int seq;
+    load_case(case_name);
+    if (!case_event(1) || case_event(2) || case_event(3) || !case_event(4))
+      fail($sformatf("case %s no longer gives events in hops 1 and 4 and none in hops 2 and 3", case_name));
+    allow_core_cycles(1.3e6);
+    start_clocks(core_period, core_period, core_period);
+    chip_reset();
+    wait_ring_idle(100);
+    rise_check = 1'b0;
+    expect_mode = EXPECT_CASE;
+    contiguous = 1'b0;
+    load_delay_table();
+    configure_in_hop();
+    ring_write(REG_CONTROL, EVENT_READY);
+    expect_ready(0, "before the first report");
+    play(1, 0, case_frames);
+
+    // read latch filled by hop 1
+    wait_announced(HOP_FRAMES, "the event report of hop 1");
+    read_waiting(report, report1);
+    latched = report;
+    latched1 = report1;
+    wait_unannounced(3, "hops 2 and 3, no event");
+    wait_announced(4 * HOP_FRAMES, "the event report of hop 4");
+    check_status(STATUS_UNREAD | STATUS_EVENT, "with the event report of hop 4 unread");
+
+    // soft reset inside the case's first frame
+    expect_ready(1, "through a soft reset with an event report unread");
+    wait_tdm_bit(250);
+    play(1, 0, case_frames);
+    wait_tdm_bit(5);
+    restart_frames();
+    restart_reports();
+    new_reports = 0;
+    wait_tdm_bit(20);
+    ring_write(REG_CONTROL, EVENT_READY | SOFT_RESET);
+    check_register(REG_CONTROL, EVENT_READY | SOFT_RESET, "CONTROL in soft reset");
+    ring_write(REG_CONTROL, EVENT_READY);
+    check_status(STATUS_UNREAD | STATUS_EVENT, "read in the first ring cycle after soft reset");
+    check_register(REG_CONTROL, EVENT_READY, "CONTROL after soft reset");
+    read_latch(report, report1);
+    if (report[127:32] !== latched[127:32] || report1 !== latched1)
+      fail("the read latch lost the report of hop 1 in soft reset");
+    ready_expected = -1;
+    ring_read(REG_REPORT0_W0, value);
+    report[31:0] = value;
+    read_latch(report, report1);
+    compare_report(4, report, case_expect[3], "after soft reset, model gives");
+    if (TALKERS == 2)
+      compare_report(4, report1, single_report(report), "after soft reset, second report");
+    expect_ready(0, "after the report kept through soft reset was read");
+    check_status(32'd0, "after the report kept through soft reset was read");
+
+    // first detection after soft reset
+    wait_announced(HOP_FRAMES, "the event report of hop 1 after soft reset");
+    read_waiting(report, report1);
+    wait_unannounced(3, "hops 2 and 3 after soft reset");
+    wait_announced(4 * HOP_FRAMES, "the event report of hop 4 after soft reset");
+    if (new_reports != 1)
+      fail($sformatf("%0d reports read after soft reset, expected 1", new_reports));
+
+    // chip reset in mid-traffic
+    wait_frames(4 * HOP_FRAMES + 60);
+    wait_tdm_bit(77);
+    fork
+      ring_write(REG_SCORE_MIN, 32'h00008000);
+    join_none
+    repeat (48)
+      @(negedge ring_clk);
+    $display("reset asserted at %0.1f ns, ring frame bit %0d and tdm frame bit %0d in flight", $realtime,
+             ring_bit, line_bit);
+    rst_n = 1'b0;
+    echo_on = 1'b0;
+    stop_tdm();
+    @(posedge ring_clk);
+    expect_ready(0, "after rst_n was asserted");
+    repeat (20)
+      @(posedge ring_clk);
+    @(negedge core_clk);
+    #(0.1);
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
+      end
+      begin
+        @(posedge tdm_bclk);
+        @(posedge tdm_bclk);
+        play(1, 0, case_frames);
+      end
+    join_none
+    repeat (2)
+      @(posedge ring_clk);
+    first_edge_write("rst_n rises");
+    first_ring_read(REG_CONTROL, 32'd0, "CONTROL");
+    check_register(REG_RING_DROPS, 32'd0, "RING_DROPS after a frame before the idle bits");
+    check_status(32'd0, "after chip reset");
+    control_keeps(EVENT_READY, "after event_ready was set following chip reset");
+    check_status(32'd0, "after chip reset with event_ready set");
+    configure_in_hop();
+    wait_announced(HOP_FRAMES, "the event report of hop 1 after chip reset");
+    check_status(STATUS_UNREAD | STATUS_EVENT, "with the event report of hop 1 unread");
+
+    // core domain held in reset
+    expect_mode = EXPECT_NONE;
+    wait_frames(HOP_FRAMES + 40);
+    fork
+      ring_write(REG_SCORE_MIN, 32'h00008000);
+    join_none
+    repeat (40)
+      @(negedge ring_clk);
+    core_hold = 1'b1;
+    repeat (2)
+      @(negedge ring_clk);
+    rst_n = 1'b0;
+    echo_on = 1'b0;
+    @(posedge ring_clk);
+    expect_ready(0, "with the core domain in reset");
+    repeat (30)
+      @(posedge ring_clk);
+    rst_n = 1'b1;
+    release_time = $realtime;
+    play(2, 0, 8 * HOP_FRAMES);
+
+    // Frames are counted from here, not from the core's release: a frame that the tdm domain completes
+    // while the core is still held crosses when the core starts and counts in its first hop.
+    restart_frames();
+    fork
+      begin
+        repeat (3)
+          @(posedge ring_clk);
+        echo_on = 1'b1;
+      end
+    join_none
+    first_ring_read(REG_CONTROL, 32'd0, "CONTROL with the core domain in reset");
+    ring_write(REG_CONTROL, EVENT_READY);
+    check_register(REG_STATUS, 32'd0, "STATUS with the core domain in reset");
+    check_register(REG_RING_DROPS, 32'd3, "RING_DROPS after three accesses in core reset");
+
+    // access in the core's first cycle
+    fork
+      ring_post(1'b1, REG_CONTROL, EVENT_READY, 0, seq);
+    join_none
+    wait (ring_bit == 62);
+    core_hold = 1'b0;
+    @(posedge core_clk);
+    @(posedge core_clk);
+    release_core = $realtime;
+    while (done_seq != seq)
+      @(negedge ring_clk);
+    sampled = ring_end_time - ring_period / 2.0;
+    $display("write of event_ready with bit 63 sampled %0.2f core cycles after the core's release",
+             (sampled - release_core) / core_period);
+    if (sampled < release_core || sampled > release_core + core_period)
+      fail("the write after the core's release did not arrive in its first cycle");
+    wait_core(100);
+    check_register(REG_RING_DROPS, 32'd4, "RING_DROPS after an access in the first cycle after core reset");
+    check_register(REG_CONTROL, 32'd0, "CONTROL after core reset");
+    check_status(32'd0, "after core reset");
+    control_keeps(EVENT_READY, "after event_ready was set following core reset");
+    check_status(32'd0, "after core reset with event_ready set");
+    control_keeps(32'd0, "after core reset with event_ready cleared");
+    wait_announced(HOP_FRAMES, "the first report after core reset");
+    read_waiting(report, report1);
+    if (report[31:0] !== 32'h00000001)
+      fail($sformatf("first report after core reset has word 0 0x%08h, expected hop 1 without flags",
+                     report[31:0]));
+
+    // ring domain held in reset
+    ring_flush();
+    ready_expected = -1;
+    @(posedge ring_clk);
+    ring_hold = 1'b1;
+    echo_on = 1'b0;
+    wait_core(4);
+    @(negedge core_clk);
+    rst_n = 1'b0;
+    wait_core(8);
+    @(negedge core_clk);
+    #(0.1);
+    rst_n = 1'b1;
+    restart_frames();
+    restart_reports();
+    new_reports = 0;
+    wait_frames(HOP_FRAMES);
+    wait_core(2000);
+    if (report_ready !== 1'b0)
+      fail("report_ready is high with the ring domain in reset");
+    @(negedge core_clk);
+    #(0.1);
+    ring_hold = 1'b0;
+    for (int e = 1; e <= 8; e++) begin
+      @(posedge ring_clk);
+      if (e == 1)
+        release_time = $realtime - ring_period / 4.0;
+      if (e == 2)
+        fork
+          first_edge_write("the ring clock restarts");
+        join_none
+      if (e == 3)
+        echo_on = 1'b1;
+      @(negedge ring_clk);
+      if (report_ready !== (e >= 5))
+        fail($sformatf("report_ready is %b after ring edge %0d of the node's restart, the core's report unread",
+                       report_ready, e));
+    end
+    expect_ready(1, "with the report of the core written in ring reset unread");
+    first_ring_read(REG_STATUS, STATUS_UNREAD, "STATUS");
+    check_register(REG_CONTROL, 32'd0, "CONTROL after ring reset");
+    check_register(REG_RING_DROPS, 32'd0, "RING_DROPS after ring reset");
+    read_waiting(report, report1);
+    if (report[31:0] !== 32'h00000001)
+      fail($sformatf("report written in ring reset has word 0 0x%08h, expected hop 1 without flags",
+                     report[31:0]));
+    check_status(32'd0, "after the report written in ring reset was read");
+  endtask
+
   // gate-level runs fill every variable at random, so the bench clears its own state first
   task automatic clear_state();
     restart_reports();
@@ -1227,6 +1829,7 @@
     request_frame = '0;
     last_read_data = '0;
     gated_word1 = '0;
+    ready_expected = -1;
   endtask
 
   initial begin
@@ -1242,6 +1845,7 @@
       "workload": case_name = "workload";
       "dual_alternate": case_name = "dual_alternate";
       "dual_close": case_name = "dual_close";
+      "event_ready", "event_resets": case_name = "tracking";
       default: case_name = "sustained";
     endcase
     void'($value$plusargs("case=%s", case_name));
@@ -1254,6 +1858,8 @@
       "soft_reset": run_soft_reset();
       "errors": run_errors();
       "report_race": run_report_race();
+      "event_ready": run_event_ready();
+      "event_resets": run_event_resets();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
