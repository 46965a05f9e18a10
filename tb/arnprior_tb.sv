`timescale 1ns / 1ps

module arnprior_tb;

  localparam int MAX_FRAMES = 8192;
  localparam int MAX_REPORTS = 64;
  localparam int RESET_IDLE_BITS = 68;
  localparam int MAX_HOPS = 256;
  localparam int HOP_FRAMES = 160;
  localparam int LATENCY_BOUND = 15360;
  localparam int RING_DROPS_CARRY = 8192;
  localparam logic [31:0] CHIP_ID = 32'h41525031;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_ENERGY_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_SCORE_MIN = 8'h03;
  localparam logic [7:0] REG_TRACK_PARAMS = 8'h04;
  localparam logic [7:0] REG_DT_ADDR = 8'h05;
  localparam logic [7:0] REG_DT_DATA_LO = 8'h06;
  localparam logic [7:0] REG_DT_DATA_HI = 8'h07;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_OVERRUN_COUNT = 8'h09;
  localparam logic [7:0] REG_DROP_COUNT = 8'h0A;
  localparam logic [7:0] REG_SYNC_ERRORS = 8'h0B;
  localparam logic [7:0] REG_SEPARATION = 8'h0C;
  localparam logic [7:0] REG_RING_DROPS = 8'h0D;
  localparam logic [7:0] REG_REPORT0_W0 = 8'h10;
  localparam logic [7:0] REG_REPORT1_W0 = 8'h14;

`ifdef ARNPRIOR_TALKERS
  localparam int TALKERS = `ARNPRIOR_TALKERS;
`else
  localparam int TALKERS = 1;
`endif

  localparam int FRAME_NORMAL = 0;
  localparam int FRAME_NO_SYNC = 1;
  localparam int FRAME_EARLY = 2;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_CASE = 1;
  localparam int EXPECT_GATED = 2;

  localparam int FLAG_PROCESSED = 1;
  localparam int FLAG_SKIPPED = 6;
  localparam int CASE_DUAL = 1;

  // pins
  logic core_clk = 1'b0;
  logic tdm_bclk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic tdm_data = 1'b0;
  logic tdm_fsync = 1'b0;
  logic ring_in = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire ring_out;
  wire report_ready;
  wire [7:0] scan_out;

  arnprior dut (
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

  string test_name;
  string case_name;
  int errors = 0;
  longint core_cycles = 0;
  longint ring_cycles = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    // the simulation ends with this time step, so the caller must not print after it
    forever
      #(1.0e6);
  endtask

  // clocks
  real core_period = 6.5104;
  real tdm_period = 6.5104;
  real ring_period = 6.5104;
  bit clocks_on = 1'b0;
  bit core_hold = 1'b0;
  bit ring_hold = 1'b0;

  initial begin
    wait (clocks_on);
    // the cycle count lives here because a block of its own costs a tenth of the run time
    forever begin
      core_clk = 1'b1;
      core_cycles++;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
      while (core_hold)
        #(core_period);
    end
  end

  initial begin
    wait (clocks_on);
    #(0.41 * core_period);
    forever begin
      tdm_bclk = 1'b1;
      #(tdm_period / 2.0);
      tdm_bclk = 1'b0;
      #(tdm_period / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(0.73 * core_period);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
      while (ring_hold)
        #(ring_period);
    end
  end

  task automatic wait_core(input longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // watchdog
  realtime watchdog_ns = 1.0e6;

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run '%s' still going at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  function automatic void allow_core_cycles(input real cycles);
    watchdog_ns = $realtime + cycles * core_period;
  endfunction

  // test case files
  logic [31:0] case_params [8];
  logic [95:0] case_tdm [MAX_FRAMES];
  logic [63:0] case_delays [1024];
  logic [127:0] case_expect [MAX_REPORTS];
  logic [127:0] case_expect1 [MAX_REPORTS];
  int case_frames;
  int case_reports;
  int case_threshold_hop;

  task automatic load_case(input string name);
    string folder;
    if (!$value$plusargs("case_dir=%s", folder))
      folder = "tests/cases";
    folder = {folder, "/", name, "/"};
    foreach (case_params[i])
      case_params[i] = 32'd0;
    $readmemh({folder, "params.hex"}, case_params);
    $readmemh({folder, "tdm.hex"}, case_tdm);
    $readmemh({folder, "delays.hex"}, case_delays);
    $readmemh({folder, "expect.hex"}, case_expect);
    if (case_params[6][CASE_DUAL]) begin
      if (TALKERS != 2) begin
        fail($sformatf("case %s needs the final revision", name));
        finish_run();
      end
      $readmemh({folder, "expect1.hex"}, case_expect1);
    end
    case_frames = int'(case_params[0]);
    case_reports = int'(case_params[5]);
    case_threshold_hop = int'(case_params[4]);
    // a missing params.hex leaves the zeros written above
    if (case_frames < 1 || case_frames > MAX_FRAMES || case_reports > MAX_REPORTS || case_threshold_hop < 1) begin
      fail($sformatf("case %s in %s: no usable params.hex (frames %0d, reports %0d, threshold hop %0d)",
                     name, folder, case_frames, case_reports, case_threshold_hop));
      finish_run();
    end
    $display("case %s: %0d frames, %0d reports, threshold from hop %0d, tdm at %s", name, case_frames,
             case_reports, case_threshold_hop, case_params[6][0] ? "core rate" : "4.096 MHz");
  endtask

  // tdm transmitter
  int tdm_source = 0;
  int tdm_next = 0;
  int tdm_last = 0;
  int tdm_inject = FRAME_NORMAL;
  int tdm_inject_cut = 0;
  bit tdm_abort = 1'b0;
  int tdm_bit = -1;
  int tdm_kind = FRAME_NORMAL;
  int tdm_cut = 0;
  logic [95:0] tdm_word;
  int tdm_begun = 0;
  int line_bit = -1;
  int line_kind = FRAME_NORMAL;
  logic [95:0] line_word;

  function automatic logic [11:0] generated_sample(input int frame, input int microphone);
    int hop;
    int amplitude;
    int value;
    hop = frame / HOP_FRAMES;
    amplitude = 200 + (hop * 173) % 1500;
    if (microphone != hop % 8)
      amplitude = amplitude / 8;
    value = ((frame * 37 + microphone * 11) % 64) - 32;
    value = value * amplitude / 32;
    return value[11:0];
  endfunction

  function automatic logic [95:0] source_word(input int index);
    logic [95:0] word;
    if (tdm_source == 1)
      return case_tdm[index];
    for (int m = 0; m < 8; m++)
      word[12 * m +: 12] = generated_sample(index, m);
    return word;
  endfunction

  always @(negedge tdm_bclk) begin
    if (tdm_abort) begin
      tdm_bit = -1;
      tdm_abort = 1'b0;
    end
    if (tdm_bit >= 256 || (tdm_bit >= 0 && tdm_kind == FRAME_EARLY && tdm_bit == tdm_cut))
      tdm_bit = -1;
    if (tdm_bit < 0 && tdm_source != 0 && tdm_next < tdm_last) begin
      tdm_kind = tdm_inject;
      tdm_cut = tdm_inject_cut;
      tdm_inject = FRAME_NORMAL;
      tdm_word = source_word(tdm_next);
      if (tdm_kind == FRAME_NORMAL)
        tdm_next++;
      else
        tdm_word = ~tdm_word;
      tdm_bit = 0;
      tdm_begun++;
    end
    if (tdm_bit >= 0) begin
      tdm_fsync = (tdm_bit == 0) && (tdm_kind != FRAME_NO_SYNC);
      // slot padding carries junk, which the receiver must ignore
      if (tdm_bit % 32 < 12)
        tdm_data = tdm_word[12 * (tdm_bit / 32) + 11 - tdm_bit % 32];
      else
        tdm_data = ((tdm_bit * 7 + tdm_begun) % 5) == 1;
      line_bit = tdm_bit;
      line_kind = tdm_kind;
      line_word = tdm_word;
      tdm_bit++;
    end else begin
      tdm_fsync = 1'b0;
      tdm_data = 1'b0;
      line_bit = -1;
    end
  end

  task automatic play(input int source, input int first, input int last);
    tdm_source = source;
    tdm_next = first;
    tdm_last = last;
  endtask

  task automatic stop_tdm();
    tdm_last = tdm_next;
    tdm_abort = 1'b1;
  endtask

  // frames as the receiver sees them
  int frames_done = 0;
  longint energy [8];
  longint hop_energy [MAX_HOPS];
  longint hop_sample_cycle [MAX_HOPS];
  realtime hop_end_time [MAX_HOPS];
  realtime frame_end_time = 0.0;

  function automatic longint square(input logic [11:0] sample);
    longint value;
    value = longint'($signed(sample));
    return value * value;
  endfunction

  task automatic restart_frames();
    frames_done = 0;
    foreach (energy[m])
      energy[m] = 0;
  endtask

  always @(posedge tdm_bclk) begin
    if (line_bit >= 0 && line_kind == FRAME_NORMAL) begin
      if (line_bit == 235 && (frames_done + 1) % HOP_FRAMES == 0 && (frames_done + 1) / HOP_FRAMES < MAX_HOPS)
        hop_sample_cycle[(frames_done + 1) / HOP_FRAMES] = core_cycles;
      if (line_bit == 255) begin
        longint largest;
        largest = 0;
        for (int m = 0; m < 8; m++) begin
          energy[m] += square(line_word[12 * m +: 12]);
          if (energy[m] > largest)
            largest = energy[m];
        end
        frames_done++;
        frame_end_time = $realtime;
        if (frames_done % HOP_FRAMES == 0 && frames_done / HOP_FRAMES < MAX_HOPS) begin
          hop_energy[frames_done / HOP_FRAMES] = largest;
          hop_end_time[frames_done / HOP_FRAMES] = $realtime;
          foreach (energy[m])
            energy[m] = 0;
        end
      end
    end
  end

  task automatic wait_frames(input int count);
    while (frames_done < count)
      @(posedge tdm_bclk);
  endtask

  task automatic wait_tdm_bit(input int bit_index);
    @(negedge tdm_bclk);
    while (line_bit != bit_index)
      @(negedge tdm_bclk);
  endtask

  // ring host
  logic [63:0] request_frame;
  bit request_valid = 1'b0;
  int request_min_idle = 0;
  int request_seq = 0;
  int picked_seq = 0;
  int done_seq = 0;
  int ring_bit = -1;
  logic [63:0] ring_frame;
  logic [31:0] ring_data;
  int return_kind = 0;
  logic return_value = 1'b0;
  bit return_last = 1'b0;
  bit echo_on = 1'b0;
  int ring_low_run = 0;
  realtime ring_start_time = 0.0;
  realtime ring_end_time = 0.0;
  logic [31:0] last_read_data;

  always @(posedge ring_clk) begin
    if (!rst_n || ring_in !== 1'b0)
      ring_low_run = 0;
    else
      ring_low_run++;
  end

  always @(negedge ring_clk) begin
    ring_cycles++;

    // ring_out now shows the bit driven one cycle ago
    if (return_kind == 1 && echo_on && ring_out !== return_value)
      fail($sformatf("ring_out is %b, the bit sent one cycle before was %b (frame bit %0d)", ring_out,
                     return_value, ring_bit < 0 ? 63 : ring_bit - 1));
    if (return_kind == 2)
      ring_data = {ring_data[30:0], ring_out};
    if (return_last) begin
      last_read_data = ring_data;
      done_seq = picked_seq;
      ring_end_time = $realtime;
    end
    return_last = 1'b0;

    if (ring_bit < 0 && request_valid && ring_low_run >= request_min_idle) begin
      ring_frame = request_frame;
      request_valid = 1'b0;
      picked_seq = request_seq;
      ring_bit = 0;
      ring_start_time = $realtime + ring_period / 2.0;
    end
    if (ring_bit >= 0) begin
      ring_in = ring_frame[63 - ring_bit];
      return_kind = (!ring_frame[62] && ring_bit >= 32) ? 2 : 1;
      return_value = ring_in;
      return_last = ring_bit == 63;
      ring_bit++;
      if (ring_bit == 64)
        ring_bit = -1;
    end else begin
      ring_in = 1'b0;
      return_kind = 1;
      return_value = 1'b0;
    end
  end

  task automatic ring_post(input bit write, input logic [7:0] address, input logic [31:0] data,
                           input int min_idle, output int seq);
    while (request_valid)
      @(negedge ring_clk);
    request_frame = {1'b1, write, address, 22'd0, write ? data : 32'd0};
    request_min_idle = min_idle;
    request_seq++;
    seq = request_seq;
    request_valid = 1'b1;
    while (picked_seq != seq)
      @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    int seq;
    ring_post(1'b1, address, data, 0, seq);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    int seq;
    ring_post(1'b0, address, 32'd0, 0, seq);
    while (done_seq != seq)
      @(negedge ring_clk);
    data = last_read_data;
  endtask

  task automatic ring_flush();
    while (request_valid || ring_bit >= 0)
      @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  // reports
  int expect_mode = EXPECT_NONE;
  bit reader_on = 1'b0;
  bit contiguous = 1'b1;
  bit report_lock = 1'b0;
  int last_hop = 0;
  int new_reports = 0;
  logic [127:0] seen_report [MAX_HOPS];
  bit seen [MAX_HOPS];
  logic [31:0] gated_word1;
  bit gated_word1_known = 1'b0;
  bit rise_pending = 1'b0;
  bit rise_check = 1'b0;
  longint rise_cycle = 0;
  realtime rise_time = 0.0;
  longint largest_latency = 0;
  bit latency_on = 1'b0;
  realtime report_rise_time [MAX_HOPS];
  longint w0_end_cycle = 0;
  bit saw_skipped = 1'b0;

  always @(posedge report_ready) begin
    rise_cycle = core_cycles;
    rise_time = $realtime;
    if (rise_check) begin
      if (rise_pending)
        fail("report_ready rose again before a new report was read");
      rise_pending = 1'b1;
    end
  end

  task automatic restart_reports();
    last_hop = 0;
    foreach (seen[h])
      seen[h] = 1'b0;
    rise_pending = 1'b0;
  endtask

  function automatic logic [127:0] gated_report(input int hop);
    return {hop_energy[hop][31:0], 32'd0, gated_word1, 16'd0, hop[15:0]};
  endfunction

  function automatic void compare_report(input int hop, input logic [127:0] report, input logic [127:0] expected,
                                         input string what);
    for (int w = 0; w < 4; w++)
      if (report[32 * w +: 32] !== expected[32 * w +: 32])
        fail($sformatf("hop %0d report word %0d is 0x%08h, %s 0x%08h", hop, w, report[32 * w +: 32], what,
                       expected[32 * w +: 32]));
  endfunction

  // the second report of a hop without a second talker: processed and skipped as in the first
  function automatic logic [127:0] single_report(input logic [127:0] report);
    return {96'd0, report[31:0] & 32'h4200FFFF};
  endfunction

  function automatic void take_report(input logic [127:0] report, input logic [127:0] report1, input bit triggered);
    int hop;
    hop = int'(report[15:0]);
    if (report[24 + FLAG_SKIPPED])
      saw_skipped = 1'b1;
    if (hop > 0 && hop < MAX_HOPS && seen[hop]) begin
      if (triggered)
        fail($sformatf("report_ready was high but the report register still held hop %0d, already read", hop));
      else if (report !== seen_report[hop])
        fail($sformatf("read of hop %0d again gave a different report", hop));
      return;
    end
    if (hop < 1 || hop >= MAX_HOPS) begin
      fail($sformatf("report with hop number %0d", hop));
      return;
    end
    if (contiguous && hop != last_hop + 1)
      fail($sformatf("report of hop %0d follows hop %0d: a report was missed", hop, last_hop));
    seen[hop] = 1'b1;
    seen_report[hop] = report;
    last_hop = hop;
    new_reports++;
    rise_pending = 1'b0;
    report_rise_time[hop] = rise_time;
    $display("report hop %0d: %08h %08h %08h %08h", hop, report[127:96], report[95:64], report[63:32],
             report[31:0]);
    if (TALKERS == 2) begin
      $display("second report hop %0d: %08h %08h %08h %08h", hop, report1[127:96], report1[95:64],
               report1[63:32], report1[31:0]);
      if (report1[15:0] !== report[15:0])
        fail($sformatf("second report of hop %0d carries hop %0d", hop, report1[15:0]));
    end
    if (latency_on) begin
      longint latency;
      latency = rise_cycle - hop_sample_cycle[hop];
      if (latency > largest_latency)
        largest_latency = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("hop %0d report latency %0d cycles, bound %0d", hop, latency, LATENCY_BOUND));
    end
    case (expect_mode)
      EXPECT_CASE: begin
        if (hop > case_reports)
          fail($sformatf("report of hop %0d, but the case lists %0d", hop, case_reports));
        else
          compare_report(hop, report, case_expect[hop - 1], "model gives");
        if (hop <= case_reports && TALKERS == 2)
          compare_report(hop, report1, case_params[6][CASE_DUAL] ? case_expect1[hop - 1] : single_report(report),
                         "second report, model gives");
      end
      EXPECT_GATED: begin
        if (!gated_word1_known) begin
          gated_word1 = report[63:32];
          gated_word1_known = 1'b1;
        end
        compare_report(hop, report, gated_report(hop), "a gated hop gives");
        if (TALKERS == 2)
          compare_report(hop, report1, single_report(report), "second report, a gated hop gives");
      end
      default: ;
    endcase
  endfunction

  task automatic read_report(input bit triggered, output logic [127:0] report, output logic [127:0] report1);
    logic [31:0] word;
    ring_read(REG_REPORT0_W0, word);
    w0_end_cycle = ring_cycles;
    report[31:0] = word;
    for (int w = 1; w < 4; w++) begin
      ring_read(REG_REPORT0_W0 + 8'(w), word);
      report[32 * w +: 32] = word;
    end
    report1 = '0;
    if (TALKERS == 2) begin
      for (int w = 0; w < 4; w++) begin
        ring_read(REG_REPORT1_W0 + 8'(w), word);
        report1[32 * w +: 32] = word;
      end
    end
  endtask

  // reads a waiting report when report_ready is high, as a host would
  initial begin
    logic [127:0] report;
    logic [127:0] report1;
    forever begin
      @(negedge ring_clk);
      if (reader_on && !report_lock && report_ready === 1'b1 && ring_cycles > w0_end_cycle + 4) begin
        report_lock = 1'b1;
        read_report(1'b1, report, report1);
        take_report(report, report1, 1'b1);
        report_lock = 1'b0;
      end
    end
  end

  task automatic wait_reports(input int count);
    while (new_reports < count)
      @(negedge ring_clk);
    while (report_lock)
      @(negedge ring_clk);
  endtask

  // common steps
  task automatic start_clocks(input real core, input real tdm, input real ring);
    core_period = core;
    tdm_period = tdm;
    ring_period = ring;
    clocks_on = 1'b1;
  endtask

  realtime release_time = 0.0;

  task automatic chip_reset();
    echo_on = 1'b0;
    rise_check = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge tdm_bclk);
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    #(0.1);
    rst_n = 1'b1;
    release_time = $realtime;
    fork
      begin
        repeat (3) @(posedge ring_clk);
        echo_on = 1'b1;
        rise_check = 1'b1;
      end
    join_none
  endtask

  // most runs leave a margin over the idle bits that the host must allow after reset
  task automatic wait_ring_idle(input int bits);
    while (ring_low_run < bits)
      @(posedge ring_clk);
  endtask

  function automatic int ring_edges_since_release();
    return int'(($realtime - release_time) / ring_period + 0.5);
  endfunction

  task automatic first_ring_read(input logic [7:0] address, input logic [31:0] expected, input string name);
    int seq;
    int edge_index;
    ring_post(1'b0, address, 32'd0, RESET_IDLE_BITS, seq);
    edge_index = int'((ring_start_time - release_time) / ring_period) + 1;
    while (done_seq != seq)
      @(negedge ring_clk);
    $display("first frame after reset: start bit on ring edge %0d after release, %s reads 0x%08h", edge_index,
             name, last_read_data);
    if (last_read_data !== expected)
      fail($sformatf("%s reads 0x%08h in the first frame after reset, expected 0x%08h", name, last_read_data,
                     expected));
  endtask

  // A read whose start bit is on ring edge 66 after rst_n rises comes one bit before the node has seen
  // 64 low bits after its release on edge 2. The node must forward it unchanged and not answer it.
  task automatic early_ring_read();
    int seq;
    int edge_index;
    ring_post(1'b0, REG_ID, 32'd0, 0, seq);
    edge_index = int'((ring_start_time - release_time) / ring_period) + 1;
    while (done_seq != seq)
      @(negedge ring_clk);
    $display("frame before the idle bits: start bit on ring edge %0d after release, returned 0x%08h", edge_index,
             last_read_data);
    if (edge_index != 66)
      fail($sformatf("the early frame started on ring edge %0d after release, not 66", edge_index));
    if (last_read_data !== 32'd0)
      fail($sformatf("a read that starts before the node may accept a frame returned 0x%08h", last_read_data));
  endtask

  task automatic load_delay_table();
    ring_write(REG_DT_ADDR, 32'd0);
    for (int point = 0; point < 1024; point++) begin
      ring_write(REG_DT_DATA_LO, case_delays[point][31:0]);
      ring_write(REG_DT_DATA_HI, case_delays[point][63:32]);
    end
    ring_flush();
  endtask

  task automatic write_config(input logic [31:0] threshold);
    ring_write(REG_SCORE_MIN, case_params[2]);
    ring_write(REG_TRACK_PARAMS, case_params[3]);
    if (case_params[6][CASE_DUAL])
      ring_write(REG_SEPARATION, case_params[7]);
    ring_write(REG_ENERGY_THRESHOLD, threshold);
    ring_flush();
  endtask

  task automatic check_field(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string name);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h in the bits of 0x%08h", name, address, value,
                     expected, mask));
  endtask

  task automatic check_config(input logic [31:0] threshold, input string when);
    check_field(REG_ENERGY_THRESHOLD, 32'hFFFFFFFF, threshold, {"ENERGY_THRESHOLD", when});
    check_field(REG_SCORE_MIN, 32'h00FFFFFF, case_params[2], {"SCORE_MIN", when});
    check_field(REG_TRACK_PARAMS, 32'h0007FF3F, case_params[3], {"TRACK_PARAMS", when});
    check_field(REG_SEPARATION, 32'hFFFFFFFF, case_params[6][CASE_DUAL] ? case_params[7] & 32'h3F : 32'd0,
                {"SEPARATION", when});
  endtask

  // writes the configuration so that it lands inside hop case_threshold_hop
  task automatic configure_in_hop();
    realtime started;
    if (case_threshold_hop > 1) begin
      wait_frames((case_threshold_hop - 1) * HOP_FRAMES);
      wait_core(16);
    end
    started = $realtime;
    write_config(case_params[1]);
    wait_core(16);
    if (frames_done >= case_threshold_hop * HOP_FRAMES)
      fail($sformatf("configuration landed after the end of hop %0d", case_threshold_hop));
    if (case_threshold_hop > 1 && started < hop_end_time[case_threshold_hop - 1])
      fail("configuration started before the end of the hop before the threshold hop");
  endtask

  task automatic wait_case_reports(input int count);
    allow_core_cycles(real'(tdm_last - tdm_next) * 256.0 * tdm_period / core_period + 4.0 * LATENCY_BOUND);
    wait_reports(count);
  endtask

  task automatic final_checks(input int expected_reports);
    if (new_reports != expected_reports)
      fail($sformatf("%0d reports read, %0d expected", new_reports, expected_reports));
    if (rise_pending)
      fail("report_ready rose without a new report");
  endtask

  // runs

  task automatic run_case(input bit sustained, input bit workload);
    real tdm;
    real ring;
    load_case(case_name);
    tdm = case_params[6][0] ? core_period : 244.14;
    ring = case_params[6][0] ? core_period : 100.0;
    if (workload) begin
      tdm = 244.14;
      ring = 100.0;
    end
    allow_core_cycles(2.0e5 * ring / core_period + 1.0e4);
    start_clocks(core_period, tdm, ring);
    chip_reset();
    wait_ring_idle(100);
    expect_mode = EXPECT_CASE;
    latency_on = 1'b1;
    reader_on = 1'b1;
    if (case_threshold_hop == 1) begin
      load_delay_table();
      configure_in_hop();
      check_config(case_params[1], "");
      play(1, 0, case_frames);
    end else begin
      play(1, 0, case_frames);
      allow_core_cycles(real'(case_frames) * 256.0 * tdm / core_period + 4.0 * LATENCY_BOUND);
      load_delay_table();
      configure_in_hop();
    end
    wait_case_reports(case_reports);
    final_checks(case_reports);
    if (case_params[6][CASE_DUAL])
      $display("largest report latency %0d cycles with SEPARATION %0d", largest_latency, case_params[7]);
    if (sustained) begin
      int run;
      int longest;
      run = 0;
      longest = 0;
      for (int h = 1; h <= new_reports; h++) begin
        run = seen_report[h][24 + FLAG_PROCESSED] ? run + 1 : 0;
        if (run > longest)
          longest = run;
      end
      if (longest < 4)
        fail($sformatf("at most %0d consecutive processed hops, at least four are needed", longest));
      $display("FIGURE report_latency_cycles %0d", largest_latency);
    end
    if (workload) begin
      int busy_hop;
      busy_hop = case_reports;
      $display("FIGURE busy_start_ns %0d", longint'(hop_end_time[busy_hop]));
      $display("FIGURE busy_end_ns %0d", longint'(report_rise_time[busy_hop]) + 1);
    end
  endtask

  // the reset runs check the first hops of a case after the restart, three unless +hops says otherwise
  function automatic int checked_hops();
    int hops;
    if (!$value$plusargs("hops=%d", hops))
      hops = 3;
    return hops < case_reports ? hops : case_reports;
  endfunction

  task automatic run_reset();
    int replay_frames;
    int replay_reports;
    load_case(case_name);
    replay_reports = checked_hops();
    replay_frames = replay_reports * HOP_FRAMES;
    allow_core_cycles(4.0e5);
    start_clocks(core_period, core_period, core_period);
    chip_reset();
    while (ring_edges_since_release() < 65)
      @(negedge ring_clk);
    early_ring_read();
    first_ring_read(REG_ID, CHIP_ID, "ID");
    check_register(REG_RING_DROPS, 32'd0, "RING_DROPS after a frame before the idle bits");
    expect_mode = EXPECT_CASE;
    latency_on = 1'b1;
    reader_on = 1'b1;
    load_delay_table();
    configure_in_hop();
    play(1, 0, case_frames);

    // reset while hop 1 may be processed, with a frame on each port
    wait_frames(HOP_FRAMES);
    wait_core(3000);
    wait_tdm_bit(77);

    // from frame bit 48 on, the write's data looks like a read of ID. The node is released at about
    // bit 38 and must forward the pattern without acting on it.
    fork
      ring_write(REG_SCORE_MIN, 32'h00008000);
    join_none
    repeat (30) @(negedge ring_clk);
    $display("reset asserted at %0.1f ns, ring frame bit %0d and tdm frame bit %0d in flight", $realtime,
             ring_bit, line_bit);
    rst_n = 1'b0;
    echo_on = 1'b0;
    rise_check = 1'b0;
    reader_on = 1'b0;
    stop_tdm();
    repeat (8) @(posedge ring_clk);
    @(negedge core_clk);
    #(0.1);
    while (report_lock)
      #(0.1);
    restart_reports();
    new_reports = 0;
    restart_frames();
    rst_n = 1'b1;
    release_time = $realtime;

    // the tdm receiver runs from the third edge after release
    @(posedge tdm_bclk);
    @(posedge tdm_bclk);
    play(1, 0, replay_frames);
    fork
      begin
        repeat (3) @(posedge ring_clk);
        echo_on = 1'b1;
        rise_check = 1'b1;
      end
    join_none

    // first ring frame after the required idle bits
    wait (ring_bit < 0 && !request_valid);
    first_ring_read(REG_ENERGY_THRESHOLD, 32'hFFFFFFFF, "ENERGY_THRESHOLD");
    check_register(REG_ID, CHIP_ID, "ID");
    check_register(REG_CONTROL, 32'd0, "CONTROL");
    check_register(REG_SCORE_MIN, 32'd0, "SCORE_MIN");
    check_register(REG_TRACK_PARAMS, 32'h00023204, "TRACK_PARAMS");
    check_register(REG_DT_ADDR, 32'd0, "DT_ADDR");
    check_register(REG_DT_DATA_LO, 32'd0, "DT_DATA_LO");
    check_register(REG_DT_DATA_HI, 32'd0, "DT_DATA_HI");
    check_register(REG_OVERRUN_COUNT, 32'd0, "OVERRUN_COUNT");
    check_register(REG_DROP_COUNT, 32'd0, "DROP_COUNT");
    check_register(REG_SYNC_ERRORS, 32'd0, "SYNC_ERRORS");
    check_register(REG_RING_DROPS, 32'd0, "RING_DROPS");
    check_register(REG_STATUS, 32'd0, "STATUS");
    reader_on = 1'b1;
    configure_in_hop();
    wait_case_reports(replay_reports);
    final_checks(replay_reports);
  endtask

  // a soft reset pulse whose edges both fall inside one tdm frame
  task automatic soft_reset_pulse(input int frames_inside);
    wait_tdm_bit(20);
    ring_write(REG_CONTROL, 32'd1);
    ring_flush();
    repeat (frames_inside)
      wait_tdm_bit(20);
    ring_write(REG_CONTROL, 32'd0);
    ring_flush();
  endtask

  task automatic run_soft_reset();
    logic [31:0] drops_before;
    logic [31:0] value;
    int replay_reports;
    load_case(case_name);
    replay_reports = checked_hops();
    allow_core_cycles(6.0e5);
    start_clocks(core_period, core_period, core_period);
    chip_reset();
    wait_ring_idle(100);
    load_delay_table();
    write_config(32'd0);
    expect_mode = EXPECT_NONE;
    reader_on = 1'b1;
    play(1, 0, case_frames);

    // abandon a processed hop, with one frame crossing while the writer is held
    wait_frames(HOP_FRAMES);
    wait_core(2000);
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h: hop 1 is not in flight with a zero threshold", value));
    ring_read(REG_DROP_COUNT, drops_before);
    soft_reset_pulse(1);
    check_register(REG_DROP_COUNT, drops_before + 32'd1, "DROP_COUNT after a frame in soft reset");
    check_register(REG_STATUS, 32'd0, "STATUS after soft reset");
    check_config(32'd0, " after soft reset");
    check_register(REG_CONTROL, 32'd0, "CONTROL");
    wait_core(LATENCY_BOUND + 2000);
    if (new_reports != 0)
      fail($sformatf("%0d reports after hop 1 was abandoned, expected none", new_reports));

    // restart between hops, with the case's first frame in flight
    write_config(case_params[1]);
    ring_read(REG_DROP_COUNT, drops_before);
    while (report_lock)
      @(negedge ring_clk);
    reader_on = 1'b0;
    restart_reports();
    new_reports = 0;
    wait_tdm_bit(250);
    play(1, 0, case_frames);
    wait_tdm_bit(5);
    restart_frames();
    soft_reset_pulse(0);
    check_register(REG_DROP_COUNT, drops_before, "DROP_COUNT after a soft reset between frames");
    expect_mode = EXPECT_CASE;
    latency_on = 1'b1;
    reader_on = 1'b1;
    wait_case_reports(replay_reports);
    final_checks(replay_reports);
  endtask

  logic [7:0] ignored_writes [19] = '{8'h00, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10,
                                       8'h13, 8'h14, 8'h1F, 8'h81, 8'h82, 8'h85, 8'h86, 8'h87, 8'hFF};
  logic [7:0] reserved_reads [10] = '{8'h0E, 8'h0F, 8'h14, 8'h17, 8'h1F, 8'h20, 8'h81, 8'h82, 8'h90, 8'hFF};

  task automatic run_errors();
    logic [31:0] value;
    bit table_loaded;
    allow_core_cycles(3.0e5);
    start_clocks(core_period, core_period, core_period);

    // ring accesses while the core domain is held in reset by its stopped clock
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge tdm_bclk);
    repeat (4) @(posedge core_clk);
    core_hold = 1'b1;
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    echo_on = 1'b1;
    while (ring_low_run < 100)
      @(posedge ring_clk);
    ring_write(REG_SCORE_MIN, 32'h00000055);
    check_register(REG_ID, 32'd0, "ID while the core is in reset");
    check_register(REG_RING_DROPS, 32'd2, "RING_DROPS after two accesses in core reset");

    // refused writes up to the carry into bit 13
    allow_core_cycles(3.0e5 + real'(RING_DROPS_CARRY) * 66.0 * ring_period / core_period);
    for (int i = 2; i < RING_DROPS_CARRY - 1; i++)
      ring_write(REG_SCORE_MIN, 32'h00000055);
    check_register(REG_RING_DROPS, RING_DROPS_CARRY - 1, "RING_DROPS one access before its carry into bit 13");
    ring_write(REG_SCORE_MIN, 32'h00000055);
    check_register(REG_RING_DROPS, RING_DROPS_CARRY, "RING_DROPS after its carry into bit 13");
    ring_flush();
    core_hold = 1'b0;
    wait_core(20);
    check_register(REG_RING_DROPS, RING_DROPS_CARRY, "RING_DROPS after the core leaves reset");
    rise_check = 1'b1;

    // reset values
    check_register(REG_ID, CHIP_ID, "ID");
    check_register(REG_CONTROL, 32'd0, "CONTROL");
    check_register(REG_ENERGY_THRESHOLD, 32'hFFFFFFFF, "ENERGY_THRESHOLD");
    check_register(REG_SCORE_MIN, 32'd0, "SCORE_MIN");
    check_register(REG_TRACK_PARAMS, 32'h00023204, "TRACK_PARAMS");
    check_register(REG_DT_ADDR, 32'd0, "DT_ADDR");
    check_register(REG_DT_DATA_LO, 32'd0, "DT_DATA_LO");
    check_register(REG_DT_DATA_HI, 32'd0, "DT_DATA_HI");
    check_register(REG_STATUS, 32'd0, "STATUS");
    check_register(REG_OVERRUN_COUNT, 32'd0, "OVERRUN_COUNT");
    check_register(REG_DROP_COUNT, 32'd0, "DROP_COUNT");
    check_register(REG_SYNC_ERRORS, 32'd0, "SYNC_ERRORS");
    check_register(REG_SEPARATION, 32'd0, "SEPARATION");
    for (int w = 0; w < 8; w++)
      check_register(REG_REPORT0_W0 + 8'(w), 32'd0, $sformatf("report word %0d", w));

    // read-only and reserved addresses, including aliases of writable ones
    foreach (ignored_writes[i])
      ring_write(ignored_writes[i], 32'hA5A5A5A5);
    check_register(REG_ID, CHIP_ID, "ID after a write");
    check_register(REG_CONTROL, 32'd0, "CONTROL after writes elsewhere");
    check_register(REG_ENERGY_THRESHOLD, 32'hFFFFFFFF, "ENERGY_THRESHOLD after writes elsewhere");
    check_register(REG_DT_ADDR, 32'd0, "DT_ADDR after writes elsewhere");
    check_register(REG_DT_DATA_LO, 32'd0, "DT_DATA_LO after writes elsewhere");
    check_register(REG_STATUS, 32'd0, "STATUS after a write");
    check_register(REG_OVERRUN_COUNT, 32'd0, "OVERRUN_COUNT after a write");
    check_register(REG_DROP_COUNT, 32'd0, "DROP_COUNT after a write");
    check_register(REG_SYNC_ERRORS, 32'd0, "SYNC_ERRORS after a write");
    if (TALKERS == 2) begin
      check_register(REG_SEPARATION, 32'h00000025, "SEPARATION after a write");
      ring_write(REG_SEPARATION, 32'd0);
      check_register(REG_SEPARATION, 32'd0, "SEPARATION written back to 0");
    end else begin
      check_register(REG_SEPARATION, 32'd0, "SEPARATION after a write");
    end
    check_register(REG_RING_DROPS, RING_DROPS_CARRY, "RING_DROPS after a write");
    check_register(REG_REPORT0_W0, 32'd0, "REPORT0_W0 after a write");
    foreach (reserved_reads[i])
      check_register(reserved_reads[i], 32'd0, "reserved address");
    ring_write(REG_ENERGY_THRESHOLD, 32'h12345678);
    check_register(REG_ENERGY_THRESHOLD, 32'h12345678, "ENERGY_THRESHOLD after a write");
    ring_write(REG_ENERGY_THRESHOLD, 32'hFFFFFFFF);

    // frame-sync loss of both kinds, with the gated hops' energies showing which frames counted
    expect_mode = EXPECT_GATED;
    contiguous = 1'b1;
    reader_on = 1'b1;
    restart_frames();
    play(2, 0, 4 * HOP_FRAMES + 4);

    // the overrun below must not read an unwritten delay table, which four-state simulation turns
    // into unknown reports, so a flat table is loaded while the gated hops go by
    foreach (case_delays[point])
      case_delays[point] = 64'd0;
    table_loaded = 1'b0;
    fork
      begin
        load_delay_table();
        table_loaded = 1'b1;
      end
    join_none
    wait_frames(50);
    tdm_inject = FRAME_NO_SYNC;
    wait_frames(80);
    tdm_inject = FRAME_EARLY;
    tdm_inject_cut = 100;
    wait (table_loaded);
    check_register(REG_SYNC_ERRORS, 32'd2, "SYNC_ERRORS after one missing and one early frame sync");
    wait_reports(4);

    // overrun: frames every 64 core cycles and every hop above the threshold
    stop_tdm();
    @(negedge tdm_bclk);
    @(negedge tdm_bclk);
    expect_mode = EXPECT_NONE;
    contiguous = 1'b0;
    ring_write(REG_ENERGY_THRESHOLD, 32'd0);
    ring_flush();
    tdm_period = core_period / 4.0;
    play(2, tdm_next, tdm_next + 6 * HOP_FRAMES);
    wait (tdm_next >= tdm_last);
    wait_core(LATENCY_BOUND + 4000);
    ring_read(REG_OVERRUN_COUNT, value);
    $display("OVERRUN_COUNT %0d", value);
    if (value == 0)
      fail("OVERRUN_COUNT is zero after hops every 10,240 cycles");
    ring_read(REG_DROP_COUNT, value);
    $display("DROP_COUNT %0d", value);
    if (value == 0)
      fail("DROP_COUNT is zero after frames every 64 cycles during a snapshot");
    if (!saw_skipped)
      fail("no report carried the skipped flag");
  endtask

  task automatic run_report_race();
    realtime ready_offset;
    realtime fall_offset;
    realtime hop_period;
    int hop;
    int old_count;
    int new_count;
    logic [127:0] report;
    logic [127:0] report1;
    logic [31:0] word;
    int offsets;
    offsets = 17;
    allow_core_cycles(real'(offsets + 3) * HOP_FRAMES * 256.0 + 1.0e5);
    start_clocks(core_period, core_period, core_period);
    chip_reset();
    wait_ring_idle(100);
    expect_mode = EXPECT_GATED;
    play(2, 0, (offsets + 2) * HOP_FRAMES);

    // hop 1: learn when report_ready rises after a hop end, and when it falls after a read starts
    wait_frames(HOP_FRAMES - 1);
    hop_period = frame_end_time;
    wait_frames(HOP_FRAMES);
    hop_period = (frame_end_time - hop_period) * HOP_FRAMES;
    @(posedge report_ready);
    ready_offset = $realtime - hop_end_time[1];
    wait_core(200);
    report_lock = 1'b1;
    check_register(REG_STATUS, 32'h00000002, "STATUS with a gated hop's report unread");
    begin
      int seq;
      realtime started;
      ring_post(1'b0, REG_REPORT0_W0, 32'd0, 0, seq);
      started = ring_start_time;
      while (report_ready === 1'b1)
        @(negedge ring_clk);
      fall_offset = $realtime - ring_period / 2.0 - started;
      while (done_seq != seq)
        @(negedge ring_clk);
      report[31:0] = last_read_data;
      for (int w = 1; w < 4; w++) begin
        ring_read(REG_REPORT0_W0 + 8'(w), word);
        report[32 * w +: 32] = word;
      end
      report1 = '0;
      if (TALKERS == 2) begin
        for (int w = 0; w < 4; w++) begin
          ring_read(REG_REPORT1_W0 + 8'(w), word);
          report1[32 * w +: 32] = word;
        end
      end
      take_report(report, report1, 1'b0);
    end
    check_register(REG_STATUS, 32'h00000000, "STATUS after the report was read");
    report_lock = 1'b0;
    $display("report_ready rises %0.1f ns after the hop end and falls %0.1f ns after a read starts",
             ready_offset, fall_offset);
    reader_on = 1'b1;

    // one hop an offset. report_ready rises after the report write by the same synchronizer delay as it
    // falls after the decode of a read, so the two learned offsets put the decode on the write cycle at
    // offset 0 without knowing either delay.
    old_count = 0;
    new_count = 0;
    for (int offset = -8; offset <= 8; offset++) begin
      realtime target;
      hop = offset + 10;
      wait_frames(hop * HOP_FRAMES - 10);
      target = hop_end_time[1] + real'(hop - 1) * hop_period + ready_offset - fall_offset +
               real'(offset) * core_period - ring_period;
      if (target > $realtime)
        #(target - $realtime);
      if (report_lock)
        fail("the report reader was busy when the race read was due");
      report_lock = 1'b1;
      read_report(1'b0, report, report1);
      take_report(report, report1, 1'b0);
      report_lock = 1'b0;
      if (int'(report[15:0]) == hop)
        new_count++;
      else if (int'(report[15:0]) == hop - 1 && new_count == 0)
        old_count++;
      else if (int'(report[15:0]) == hop - 1)
        fail($sformatf("offset %0d gave the old report after a smaller offset gave the new one", offset));
      else
        fail($sformatf("read near the write of hop %0d returned hop %0d", hop, report[15:0]));
      $display("offset %0d cycles from the write of hop %0d: the read returned hop %0d", offset, hop,
               report[15:0]);
    end
    wait_reports(offsets + 1);
    repeat (200) @(negedge ring_clk);
    final_checks(offsets + 1);
    if (old_count == 0 || new_count == 0)
      fail($sformatf("the sweep did not straddle the report write (%0d old, %0d new)", old_count, new_count));

    // With test_mode high, rst_n resets every domain directly. A reset pulse while ring_clk is stopped
    // and a report is unread must leave report_ready low from the release on, with no stale pulse.
    reader_on = 1'b0;
    rise_check = 1'b0;
    wait (report_ready === 1'b1);
    @(negedge ring_clk);
    ring_hold = 1'b1;
    test_mode = 1'b1;
    wait_core(8);
    @(negedge core_clk);
    rst_n = 1'b0;
    wait_core(8);
    @(negedge core_clk);
    rst_n = 1'b1;
    wait_core(8);
    ring_hold = 1'b0;
    repeat (8) begin
      @(negedge ring_clk);
      if (report_ready !== 1'b0)
        fail($sformatf("report_ready is %b after a reset in test mode with ring_clk stopped", report_ready));
    end
    test_mode = 1'b0;
  endtask

  // gate-level runs fill every variable at random, so the bench clears its own state first
  task automatic clear_state();
    restart_reports();
    restart_frames();
    new_reports = 0;
    for (int h = 0; h < MAX_HOPS; h++) begin
      hop_energy[h] = 0;
      hop_sample_cycle[h] = 0;
      hop_end_time[h] = 0.0;
      report_rise_time[h] = 0.0;
      seen_report[h] = '0;
    end
    tdm_word = '0;
    line_word = '0;
    ring_frame = '0;
    ring_data = '0;
    request_frame = '0;
    last_read_data = '0;
    gated_word1 = '0;
  endtask

  initial begin
    clear_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.5104;
    case (test_name)
      "reset", "soft_reset": case_name = "sustained";
      "limits": case_name = "limits";
      "tracking": case_name = "tracking";
      "workload": case_name = "workload";
      "dual_alternate": case_name = "dual_alternate";
      "dual_close": case_name = "dual_close";
      default: case_name = "sustained";
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("run %s, core_clk period %0.4f ns", test_name, core_period);
    case (test_name)
      "sustained": run_case(1'b1, 1'b0);
      "workload": run_case(1'b0, 1'b1);
      "limits", "tracking", "case", "dual_alternate", "dual_close": run_case(1'b0, 1'b0);
      "reset": run_reset();
      "soft_reset": run_soft_reset();
      "errors": run_errors();
      "report_race": run_report_race();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
