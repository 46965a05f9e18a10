`timescale 1ps/1ps

module ring_tb;

  localparam int CORE_PERIOD_PS = 6510;
  localparam int LOG_SIZE = 1 << 20;
  localparam int MAX_FRAMES = 1 << 13;

  localparam bit [31:0] CHIP_ID = 32'h4152_5031;
  localparam bit [7:0] CONTROL = 8'h01;
  localparam bit [7:0] ENERGY_THRESHOLD = 8'h02;
  localparam bit [7:0] SCORE_MIN = 8'h03;
  localparam bit [7:0] TRACK_PARAMS = 8'h04;
  localparam bit [7:0] DT_ADDR = 8'h05;
  localparam bit [7:0] DT_DATA_LO = 8'h06;
  localparam bit [7:0] DT_DATA_HI = 8'h07;
  localparam bit [7:0] STATUS = 8'h08;
  localparam bit [7:0] OVERRUN_COUNT = 8'h09;
  localparam bit [7:0] DROP_COUNT = 8'h0A;
  localparam bit [7:0] SYNC_ERRORS = 8'h0B;
  localparam bit [7:0] RING_DROPS = 8'h0D;
  localparam bit [7:0] REPORT_W0 = 8'h10;

  // transmitter actions on the ring reset pin
  localparam int ACTION_NONE = 0;
  localparam int ACTION_RING_RESET = 1;
  localparam int ACTION_RING_RELEASE = 2;

  int ring_permille;
  int ring_half_ps;
  int errors;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_reset_pin_n = 1'b0;
  logic ring_reset_pin_n = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  logic         ring_in = 1'b0;
  logic         ring_out;
  logic         report_ready;
  logic         report_unread;
  logic         core_ready;
  logic         request_toggle;
  logic         request_write;
  logic [7:0]   request_address;
  logic [31:0]  request_data;
  logic         response_toggle;
  logic [31:0]  response_data;
  logic         report_we = 1'b0;
  logic [127:0] report = '0;
  logic         busy = 1'b0;
  logic [15:0]  overrun_count = '0;
  logic [15:0]  drop_count = '0;
  logic [7:0]   sync_errors_gray = '0;
  logic         soft_reset;
  logic [31:0]  energy_threshold;
  logic [23:0]  score_min;
  logic [5:0]   jump_dist;
  logic [3:0]   jump_hops;
  logic [3:0]   hold_hops;
  logic [2:0]   smooth_shift;
  logic         dt_we;
  logic [9:0]   dt_point;
  logic [63:0]  dt_data;

  // clocks
  initial begin
    if (!$value$plusargs("ring_permille=%d", ring_permille))
      ring_permille = 1000;
    // slightly slower than the named ratio, so the phase between the clocks drifts
    ring_half_ps = (CORE_PERIOD_PS * 1000 / ring_permille + 14) / 2;
    $display("core period %0d ps, ring period %0d ps", CORE_PERIOD_PS, 2 * ring_half_ps);
  end

  always #(CORE_PERIOD_PS / 2) core_clk = ~core_clk;

  initial begin
    #1700;
    forever #(ring_half_ps) ring_clk = ~ring_clk;
  end

  // design under test
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_reset_pin_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_reset_pin_n),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  ring_node u_node (
    .ring_clk        (ring_clk),
    .rst_n           (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .report_ready    (report_ready),
    .report_unread   (report_unread),
    .core_ready      (core_ready),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_data   (response_data)
  );

  register_file u_registers (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_toggle  (response_toggle),
    .response_data    (response_data),
    .core_ready       (core_ready),
    .report_we        (report_we),
    .report           (report),
    .busy             (busy),
    .overrun_count    (overrun_count),
    .drop_count       (drop_count),
    .sync_errors_gray (sync_errors_gray),
    .report_unread    (report_unread),
    .soft_reset       (soft_reset),
    .energy_threshold (energy_threshold),
    .score_min        (score_min),
    .jump_dist        (jump_dist),
    .jump_hops        (jump_hops),
    .hold_hops        (hold_hops),
    .smooth_shift     (smooth_shift),
    .dt_we            (dt_we),
    .dt_point         (dt_point),
    .dt_data          (dt_data)
  );

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  function automatic int slot(input int cycle);
    return cycle % LOG_SIZE;
  endfunction

  // ring transmitter and log
  bit tx_value[$];
  int tx_frame[$];
  bit tx_read_data[$];
  int tx_action[$];

  int neg_count;
  bit in_log [LOG_SIZE];
  bit out_log [LOG_SIZE];
  bit read_data_log [LOG_SIZE];
  bit reset_log [LOG_SIZE];
  int frame_start [MAX_FRAMES];
  bit [63:0] frame_bits [MAX_FRAMES];
  int frame_total;

  always @(negedge ring_clk) begin
    bit value;
    bit read_data;
    int frame;
    int action;
    value = 1'b0;
    read_data = 1'b0;
    frame = -1;
    action = ACTION_NONE;
    if (tx_value.size() > 0) begin
      value = tx_value.pop_front();
      frame = tx_frame.pop_front();
      read_data = tx_read_data.pop_front();
      action = tx_action.pop_front();
    end
    if (action == ACTION_RING_RESET)
      ring_reset_pin_n = 1'b0;
    if (action == ACTION_RING_RELEASE)
      ring_reset_pin_n = 1'b1;

    // forwarding through exactly one register, low while in reset
    out_log[slot(neg_count)] = ring_out;
    reset_log[slot(neg_count)] = ring_rst_n;
    if (neg_count > 0) begin
      if (!(reset_log[slot(neg_count - 1)] && ring_rst_n)) begin
        if (ring_out !== 1'b0)
          fail("ring_out not low after a cycle in reset");
      end else if (!read_data_log[slot(neg_count - 1)] && ring_out !== in_log[slot(neg_count - 1)]) begin
        fail($sformatf("ring_out %b differs from ring_in of cycle %0d", ring_out, neg_count - 1));
      end
    end

    if (frame >= 0)
      frame_start[frame] = neg_count;
    ring_in <= value;
    in_log[slot(neg_count)] = value;
    read_data_log[slot(neg_count)] = read_data;
    neg_count++;
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && report_ready !== 1'b0)
      fail("report_ready high while the ring is in reset");
  end

  function automatic void queue_bits(input int count, input int first_action);
    for (int i = 0; i < count; i++) begin
      tx_value.push_back(1'b0);
      tx_frame.push_back(-1);
      tx_read_data.push_back(1'b0);
      tx_action.push_back(i == 0 ? first_action : ACTION_NONE);
    end
  endfunction

  function automatic int queue_frame(input bit write, input bit [7:0] address, input bit [31:0] data);
    int id;
    bit [63:0] bits;
    id = frame_total;
    frame_total++;
    bits = {1'b1, write, address, 22'd0, write ? data : 32'd0};
    frame_bits[id] = bits;
    frame_start[id] = -1;
    for (int i = 0; i < 64; i++) begin
      tx_value.push_back(bits[63 - i]);
      tx_frame.push_back(i == 0 ? id : -1);
      tx_read_data.push_back(!write && i >= 32);
      tx_action.push_back(ACTION_NONE);
    end
    return id;
  endfunction

  // returns at the ring edge that samples bit position of the frame
  task automatic wait_sampled(input int id, input int position);
    forever begin
      @(posedge ring_clk);
      if (frame_start[id] >= 0 && neg_count - 1 >= frame_start[id] + position)
        break;
    end
  endtask

  // frame as it left the node, answered, forwarded unchanged, or cut by a reset
  localparam int ANSWERED = 0;
  localparam int FORWARDED = 1;
  localparam int CUT = 2;

  task automatic collect(input int id, input int mode, output bit [31:0] data);
    int start;
    bit [63:0] seen;
    wait_sampled(id, 64);
    start = frame_start[id];
    for (int i = 0; i < 64; i++)
      seen[63 - i] = out_log[slot(start + 1 + i)];
    if (mode != CUT && seen[63:32] !== frame_bits[id][63:32])
      fail($sformatf("frame %0d header changed: %h to %h", id, frame_bits[id][63:32], seen[63:32]));
    if (mode != CUT && (frame_bits[id][62] || mode == FORWARDED) && seen[31:0] !== frame_bits[id][31:0])
      fail($sformatf("frame %0d data changed: %h to %h", id, frame_bits[id][31:0], seen[31:0]));
    data = seen[31:0];
  endtask

  task automatic drain();
    while (tx_value.size() > 0)
      @(negedge ring_clk);
    repeat (2)
      @(negedge ring_clk);
  endtask

  task automatic idle(input int bits);
    queue_bits(bits, ACTION_NONE);
    drain();
  endtask

  // core side monitors
  int accesses;
  int dt_writes;
  longint last_access_time;
  bit [9:0] dt_seen_point [$];
  bit [63:0] dt_seen_data [$];
  int answer_bit_latest;

  always @(posedge core_clk) begin
    if (|u_registers.write_select || u_registers.read_strobe) begin
      accesses++;
      last_access_time = $time;
    end
    if (dt_we) begin
      dt_writes++;
      dt_seen_point.push_back(dt_point);
      dt_seen_data.push_back(dt_data);
    end
  end

  // cases that the reset tests must reach
  int null_requests;
  int settling_edges;
  int rejected_answers;
  int same_cycle_reports;
  int core_cycles_in_use;
  int first_cycle_edges;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_cycles_in_use = 0;
    else
      core_cycles_in_use++;
    // the synchronizer is held in reset, so its first possible edge is in cycle 3
    if (core_rst_n && u_registers.request_edge && core_cycles_in_use <= 3)
      first_cycle_edges++;
    if (report_we && u_registers.report_read)
      same_cycle_reports++;
    if (u_registers.command_valid && u_registers.command_address >= 8'h18)
      null_requests++;
    if (core_rst_n && u_registers.request_edge && !u_registers.core_ready)
      settling_edges++;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && u_node.waiting && u_node.answer_taken && !u_node.core_ready_sync)
      rejected_answers++;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && u_node.waiting && u_node.answer_taken && u_node.core_ready_sync) begin
      if (int'(u_node.bit_count) > answer_bit_latest)
        answer_bit_latest = int'(u_node.bit_count);
    end
  end

  // expected register contents
  bit [31:0] model [256];
  int expected_accesses;
  int expected_drops;

  function automatic void model_reset_core();
    for (int i = 0; i < 256; i++)
      model[i] = 32'd0;
    model[0] = CHIP_ID;
    model[ENERGY_THRESHOLD] = 32'hFFFF_FFFF;
    model[TRACK_PARAMS] = 32'h0002_3204;
  endfunction

  function automatic bit mapped(input bit [7:0] address);
    return address < 8'h18 && address != RING_DROPS;
  endfunction

  function automatic bit [7:0] binary(input bit [7:0] code);
    bit [7:0] value;
    value[7] = code[7];
    for (int i = 6; i >= 0; i--)
      value[i] = value[i + 1] ^ code[i];
    return value;
  endfunction

  function automatic bit [31:0] expected_read(input bit [7:0] address);
    case (address)
      STATUS: return {30'd0, report_unread, busy};
      OVERRUN_COUNT: return {16'd0, overrun_count};
      DROP_COUNT: return {16'd0, drop_count};
      SYNC_ERRORS: return {24'd0, binary(sync_errors_gray)};
      RING_DROPS: return expected_drops;
      default: return model[address];
    endcase
  endfunction

  function automatic void model_write(input bit [7:0] address, input bit [31:0] data);
    case (address)
      CONTROL: model[address] = {31'd0, data[0]};
      ENERGY_THRESHOLD: model[address] = data;
      SCORE_MIN: model[address] = {8'd0, data[23:0]};
      TRACK_PARAMS: model[address] = data & 32'h0007_FF3F;
      DT_ADDR: model[address] = {22'd0, data[9:0]};
      DT_DATA_LO: model[address] = data;
      DT_DATA_HI: begin
        model[address] = data;
        model[DT_ADDR] = {22'd0, model[DT_ADDR][9:0] + 10'd1};
      end
      default: begin
      end
    endcase
  endfunction

  task automatic write_register(input bit [7:0] address, input bit [31:0] data);
    int id;
    bit [31:0] seen;
    id = queue_frame(1'b1, address, data);
    collect(id, ANSWERED, seen);
    model_write(address, data);
    if (mapped(address))
      expected_accesses++;
  endtask

  task automatic read_register(input bit [7:0] address, output bit [31:0] data);
    int id;
    id = queue_frame(1'b0, address, 32'd0);
    collect(id, ANSWERED, data);
    if (mapped(address))
      expected_accesses++;
  endtask

  task automatic check_register(input bit [7:0] address);
    bit [31:0] expected;
    bit [31:0] seen;
    expected = expected_read(address);
    read_register(address, seen);
    if (seen !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, seen, expected));
  endtask

  task automatic settle();
    repeat (16)
      @(posedge ring_clk);
    repeat (8)
      @(posedge core_clk);
  endtask

  task automatic check_outputs();
    settle();
    if (soft_reset !== model[CONTROL][0])
      fail("soft_reset differs from CONTROL");
    if (energy_threshold !== model[ENERGY_THRESHOLD])
      fail("energy_threshold differs from ENERGY_THRESHOLD");
    if (score_min !== model[SCORE_MIN][23:0])
      fail("score_min differs from SCORE_MIN");
    if ({smooth_shift, hold_hops, jump_hops, jump_dist} !== {model[TRACK_PARAMS][18:8], model[TRACK_PARAMS][5:0]})
      fail("track parameters differ from TRACK_PARAMS");
  endtask

  task automatic check_accesses(input string where);
    settle();
    if (accesses !== expected_accesses)
      fail($sformatf("%s: %0d register accesses in the core, expected %0d", where, accesses, expected_accesses));
    accesses = expected_accesses;
  endtask

  task automatic check_all_registers();
    for (int address = 0; address < 8'h18; address++) begin
      if (address != REPORT_W0)
        check_register(8'(address));
    end
    check_register(8'h18);
    check_register(8'h7F);
    check_register(8'hFF);
  endtask

  function automatic bit [7:0] gray(input bit [7:0] count);
    return count ^ (count >> 1);
  endfunction

  task automatic wait_core_ready();
    int cycles;
    cycles = 0;
    while (u_node.core_ready_sync !== 1'b1) begin
      @(posedge ring_clk);
      cycles++;
      if (cycles > 200) begin
        fail("core never became ready");
        break;
      end
    end
  endtask

  // reset values, every register written and read back
  task automatic test_registers();
    bit [31:0] pattern;
    $display("registers");
    check_all_registers();
    check_register(REPORT_W0);
    check_outputs();
    for (int round = 0; round < 3; round++) begin
      for (int address = 0; address < 8'h18; address++) begin
        if (round == 0)
          pattern = $urandom();
        else if (round == 1)
          pattern = ~model[address];
        else
          pattern = 32'd0;
        if (address == CONTROL)
          pattern[0] = round[0];
        write_register(8'(address), pattern);
      end
      write_register(8'h18, 32'hFFFF_FFFF);
      write_register(8'hFF, 32'hFFFF_FFFF);
      check_outputs();
      check_all_registers();
    end
    check_accesses("registers");
  endtask

  task automatic test_status();
    $display("status inputs");
    for (int round = 0; round < 4; round++) begin
      bit [7:0] count;
      @(posedge core_clk);
      busy <= round[0];
      overrun_count <= $urandom();
      drop_count <= $urandom();
      count = (round == 3) ? 8'hFF : 8'($urandom());
      sync_errors_gray <= gray(count);
      @(posedge core_clk);
      if (binary(sync_errors_gray) !== count)
        fail("Gray conversion in the testbench");
      settle();
      for (int address = STATUS; address <= RING_DROPS; address++)
        check_register(8'(address));
    end
    check_accesses("status");
  endtask

  task automatic test_delay_table();
    int count_before;
    $display("delay-table load");
    count_before = dt_writes;
    dt_seen_point.delete();
    dt_seen_data.delete();
    write_register(DT_ADDR, 32'hFFFF_FBFD);
    check_register(DT_ADDR);
    for (int i = 0; i < 5; i++) begin
      bit [31:0] low;
      bit [31:0] high;
      bit [9:0] point;
      low = $urandom();
      high = $urandom();
      point = model[DT_ADDR][9:0];
      write_register(DT_DATA_LO, low);
      write_register(DT_DATA_HI, high);
      settle();
      if (dt_seen_point.size() != 1) begin
        fail($sformatf("%0d delay-table writes for one DT_DATA_HI write", dt_seen_point.size()));
      end else begin
        if (dt_seen_point[0] !== point)
          fail($sformatf("dt_point %0d, expected %0d", dt_seen_point[0], point));
        if (dt_seen_data[0] !== {high, low})
          fail($sformatf("dt_data %h, expected %h", dt_seen_data[0], {high, low}));
      end
      dt_seen_point.delete();
      dt_seen_data.delete();
      check_register(DT_ADDR);
    end
    if (model[DT_ADDR] !== 32'd2)
      fail("delay-table address did not wrap to 2");
    if (dt_writes - count_before != 5)
      fail("wrong number of delay-table writes");
    check_accesses("delay table");
  endtask

  task automatic test_back_to_back();
    int ids [$];
    bit [7:0] addresses [$];
    bit writes [$];
    bit [31:0] values [$];
    $display("back-to-back frames");
    drain();
    for (int i = 0; i < 24; i++) begin
      bit write;
      bit [7:0] address;
      bit [31:0] data;
      write = (i % 3) != 2;
      address = (i % 2) ? ENERGY_THRESHOLD : SCORE_MIN;
      if (i % 6 == 5)
        address = RING_DROPS;
      data = $urandom();
      ids.push_back(queue_frame(write, address, data));
      addresses.push_back(address);
      writes.push_back(write);
      values.push_back(write ? data : 32'd0);
    end
    for (int i = 0; i < ids.size(); i++) begin
      bit [31:0] seen;
      collect(ids[i], ANSWERED, seen);
      if (writes[i]) begin
        model_write(addresses[i], values[i]);
      end else if (seen !== expected_read(addresses[i])) begin
        fail($sformatf("back-to-back read of %h: %h, expected %h", addresses[i], seen, expected_read(addresses[i])));
      end
      if (mapped(addresses[i]))
        expected_accesses++;
    end
    check_outputs();
    check_accesses("back to back");
  endtask

  // the core-side action forked beside a frame
  bit side_done;

  task automatic wait_side_done();
    while (!side_done)
      @(posedge core_clk);
  endtask

  // report reads at every offset around a new report
  function automatic bit [127:0] report_value(input int number);
    bit [127:0] value;
    for (int w = 0; w < 4; w++)
      value[32 * w +: 32] = {4'(w), 12'h5A3, 16'(number)};
    return value;
  endfunction

  task automatic write_report(input int number);
    @(posedge core_clk);
    report_we <= 1'b1;
    report <= report_value(number);
    @(posedge core_clk);
    report_we <= 1'b0;
  endtask

  task automatic read_report(output int number);
    bit [31:0] words [4];
    for (int w = 0; w < 4; w++)
      read_register(8'(REPORT_W0 + w), words[w]);
    number = int'(words[0][15:0]);
    for (int w = 0; w < 4; w++) begin
      if (words[w][31:16] !== {4'(w), 12'h5A3} || int'(words[w][15:0]) != number)
        fail($sformatf("report word %0d is %h, word 0 is %h", w, words[w], words[0]));
    end
  endtask

  task automatic wait_report_ready(input bit level);
    int cycles;
    cycles = 0;
    while (report_ready !== level) begin
      @(negedge ring_clk);
      cycles++;
      if (cycles > 8) begin
        fail($sformatf("report_ready not %b", level));
        break;
      end
    end
  endtask

  task automatic test_report_race();
    int span;
    int number;
    int earlier;
    int later;
    $display("report race");
    number = 100;
    earlier = 0;
    later = 0;
    span = 3 * 1000 / ring_permille + 16;
    // a coarse sweep from bit 8 of the read, then a fine one from its request toggle
    for (int step = 0; step <= span + 10; step++) begin
      int offset;
      int id;
      int seen;
      bit [31:0] word;
      drain();
      write_report(number);
      wait_report_ready(1'b1);
      id = queue_frame(1'b0, REPORT_W0, 32'd0);
      side_done = 1'b0;
      offset = step <= span ? step : step - span - 1;
      fork
        begin
          wait_sampled(id, 8);
          if (step > span)
            @(request_toggle);
          repeat (offset)
            @(posedge core_clk);
          write_report(number + 1);
          side_done = 1'b1;
        end
      join_none
      collect(id, ANSWERED, word);
      wait_side_done();
      expected_accesses++;
      seen = int'(word[15:0]);
      for (int w = 1; w < 4; w++) begin
        bit [31:0] latch_word;
        read_register(8'(REPORT_W0 + w), latch_word);
        if (latch_word[31:16] !== {4'(w), 12'h5A3} || int'(latch_word[15:0]) != seen)
          fail($sformatf("offset %0d: latch word %0d is %h, word 0 was %h", offset, w, latch_word, word));
        if (seen == number + 1 && report_ready !== 1'b0)
          fail($sformatf("offset %0d: report_ready high again after the new report was read", offset));
      end
      if (seen == number) begin
        earlier++;
        if (report_ready !== 1'b1)
          fail($sformatf("offset %0d: new report written during the read is not flagged", offset));
        read_report(seen);
        if (seen != number + 1)
          fail($sformatf("offset %0d: second read gave report %0d, expected %0d", offset, seen, number + 1));
        repeat (4)
          @(negedge ring_clk);
        if (report_ready !== 1'b0)
          fail($sformatf("offset %0d: report_ready high after both reports were read", offset));
      end else if (seen == number + 1) begin
        later++;
      end else begin
        fail($sformatf("offset %0d: read report %0d, expected %0d or %0d", offset, seen, number, number + 1));
      end
      number += 2;
    end
    for (int w = 1; w < 4; w++)
      model[REPORT_W0 + w] = report_value(number - 1)[32 * w +: 32];
    $display("report race: %0d reads took the old report first, %0d the new one", earlier, later);
    if (earlier == 0 || later == 0)
      fail("the report race did not reach both outcomes");
    if (same_cycle_reports == 0)
      fail("no report was written in the cycle of a report read");
    check_accesses("report race");
  endtask

  // ring reset alone at a bit position of a write, then a frame that must be ignored
  task automatic ring_reset_in_frame(input int position);
    int write_id;
    int ignored_id;
    int count_before;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] seen;
    drain();
    old_value = model[ENERGY_THRESHOLD];
    new_value = old_value ^ 32'h8421_F00D;
    count_before = accesses;
    write_id = queue_frame(1'b1, ENERGY_THRESHOLD, new_value);
    ignored_id = queue_frame(1'b1, SCORE_MIN, 32'h00FF_FFFF);
    // the action rides on a bit already queued: patch the entry that is driven at the position
    tx_action[tx_value.size() - 128 + position] = ACTION_RING_RESET;
    tx_action[tx_value.size() - 128 + position + 3] = ACTION_RING_RELEASE;
    collect(write_id, CUT, seen);
    collect(ignored_id, CUT, seen);
    idle(4);
    settle();
    if (accesses - count_before > 1)
      fail($sformatf("ring reset at bit %0d: %0d accesses for one write", position, accesses - count_before));
    if (energy_threshold === new_value) begin
      if (accesses - count_before != 1)
        fail("ring reset: write applied without an access");
      model[ENERGY_THRESHOLD] = new_value;
    end else if (energy_threshold !== old_value) begin
      fail($sformatf("ring reset at bit %0d: ENERGY_THRESHOLD corrupted to %h", position, energy_threshold));
    end else if (accesses != count_before) begin
      fail("ring reset: access counted without effect");
    end
    if (position <= 64 && energy_threshold !== old_value)
      fail($sformatf("ring reset at bit %0d: interrupted write took effect", position));
    if (score_min !== model[SCORE_MIN][23:0])
      fail("ring reset: ignored frame took effect");
    expected_accesses += accesses - count_before;
    accesses = expected_accesses;
    expected_drops = 0;
    idle(70);
    check_register(ENERGY_THRESHOLD);
    check_register(RING_DROPS);
    check_accesses("ring reset");
  endtask

  // the first frame after a ring reset: one bit too early is ignored, on time is taken
  task automatic ring_reset_first_frame(input int idle_bits, input bit taken);
    int id;
    int count_before;
    bit [31:0] seen;
    drain();
    count_before = accesses;
    queue_bits(3, ACTION_RING_RESET);
    queue_bits(idle_bits, ACTION_RING_RELEASE);
    id = queue_frame(1'b0, 8'h00, 32'd0);
    collect(id, taken ? ANSWERED : FORWARDED, seen);
    expected_drops = 0;
    if (taken && seen !== CHIP_ID)
      fail($sformatf("first frame %0d idle bits after reset not answered", idle_bits));
    if (taken)
      expected_accesses++;
    idle(70);
    check_accesses($sformatf("first frame after ring reset, %0d idle bits", idle_bits));
  endtask

  task automatic test_ring_reset();
    int positions [$] = '{1, 3, 9, 10, 12, 31, 40, 62, 63, 64, 65, 66, 67, 68, 70, 72};
    $display("ring reset alone");
    foreach (positions[i]) begin
      if (u_node.request_toggle === 1'b0 && i % 2 == 0) begin
        bit [31:0] seen;
        read_register(8'h00, seen);
      end
      ring_reset_in_frame(positions[i]);
    end

    // a toggle left high returns to low in reset and must not become an access
    if (u_node.request_toggle !== 1'b1)
      check_register(8'h00);
    ring_reset_first_frame(64, 1'b0);
    ring_reset_first_frame(65, 1'b0);
    ring_reset_first_frame(66, 1'b1);
    ring_reset_first_frame(2, 1'b0);
    check_all_registers();
    check_accesses("ring reset");
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_pin_n = 1'b0;
    repeat (cycles)
      @(posedge core_clk);
    core_reset_pin_n = 1'b1;
  endtask

  // core reset alone: everything in between is dropped and counted
  task automatic test_core_reset_idle();
    bit [31:0] seen;
    int drops;
    int writes_before;
    $display("core reset alone");
    writes_before = dt_writes;
    write_register(ENERGY_THRESHOLD, 32'h1234_5678);
    drain();
    settle();
    @(negedge core_clk);
    core_reset_pin_n = 1'b0;
    model_reset_core();
    repeat (6)
      @(posedge ring_clk);
    if (report_ready !== 1'b0 || report_unread !== 1'b0)
      fail("report flag survived a core reset");
    write_register(ENERGY_THRESHOLD, 32'h0BAD_0BAD);
    model[ENERGY_THRESHOLD] = 32'hFFFF_FFFF;
    read_register(8'h00, seen);
    if (seen !== 32'd0)
      fail("read during core reset did not return zero");
    read_register(REPORT_W0, seen);
    write_register(DT_DATA_HI, 32'h0BAD_0BAD);
    model[DT_DATA_HI] = 32'd0;
    model[DT_ADDR] = 32'd0;
    write_register(DT_ADDR, 32'h0000_0077);
    model[DT_ADDR] = 32'd0;
    expected_accesses -= 5;
    expected_drops += 5;
    check_register(RING_DROPS);

    // release, then read until the core answers; every refused read is counted
    drops = 0;
    core_reset_pin_n = 1'b1;
    forever begin
      read_register(8'h00, seen);
      if (seen === CHIP_ID)
        break;
      if (seen !== 32'd0)
        fail($sformatf("read after core reset returned %h", seen));
      drops++;
      expected_accesses--;
      if (drops > 8)
        break;
    end
    $display("core reset alone: %0d reads refused after release", drops);
    expected_drops += drops;
    check_register(RING_DROPS);
    if (dt_writes != writes_before)
      fail("delay-table write during core reset");
    check_all_registers();
    check_outputs();
    check_accesses("core reset alone");
  endtask

  // a short core reset at every offset around a read and a delay-table write in flight
  longint core_release_time;

  task automatic test_core_reset_in_flight();
    int span;
    int refused;
    int answered;
    $display("core reset around accesses in flight");
    refused = 0;
    answered = 0;
    span = 24 * 1000 / ring_permille + 16;
    for (int offset = 0; offset <= span; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        int id;
        int drops_before;
        int writes_before;
        bit [31:0] seen;
        bit [31:0] drops;
        drain();
        wait_core_ready();
        drops_before = expected_drops;
        writes_before = dt_writes;
        if (kind == 0)
          id = queue_frame(1'b0, 8'h00, 32'd0);
        else
          id = queue_frame(1'b1, DT_DATA_HI, 32'h5555_AAAA);
        side_done = 1'b0;
        fork
          begin
            wait_sampled(id, kind == 0 ? 4 : 58);
            repeat (offset)
              @(posedge core_clk);
            core_reset_pulse(3);
            core_release_time = $time;
            side_done = 1'b1;
          end
        join_none
        collect(id, ANSWERED, seen);
        wait_side_done();
        model_reset_core();
        read_register(RING_DROPS, drops);
        if (kind == 0) begin
          // a read is either answered, or returns zero and is counted
          if (seen === CHIP_ID && drops == drops_before)
            answered++;
          else if (seen === 32'd0 && drops == drops_before + 1)
            refused++;
          else
            fail($sformatf("offset %0d: read gave %h with RING_DROPS %0d, was %0d", offset, seen, drops, drops_before));
        end else if (drops != drops_before && drops != drops_before + 1) begin
          fail($sformatf("offset %0d: RING_DROPS went from %0d to %0d for one write", offset, drops_before, drops));
        end
        expected_drops = drops;
        if (dt_writes - writes_before > 1)
          fail($sformatf("offset %0d: delay-table write repeated", offset));
        if (last_access_time > core_release_time)
          fail($sformatf("offset %0d: access after the core reset was released", offset));
        expected_accesses = accesses;
        wait_core_ready();
        check_register(DT_ADDR);
      end
    end
    $display("core reset in flight: %0d reads answered, %0d refused", answered, refused);
    if (answered == 0 || refused == 0)
      fail("core reset in flight did not reach both outcomes");
    check_all_registers();
    check_accesses("core reset in flight");
  endtask

  // both domains reset together in the middle of a write, released in either order
  task automatic test_both_reset();
    $display("both resets");
    for (int order = 0; order < 2; order++) begin
      int id;
      bit [31:0] seen;
      drain();
      write_register(SCORE_MIN, 32'h0012_3456);
      id = queue_frame(1'b1, ENERGY_THRESHOLD, 32'h0F0F_0F0F);
      wait_sampled(id, 40);
      core_reset_pin_n = 1'b0;
      ring_reset_pin_n = 1'b0;
      repeat (3)
        @(negedge ring_clk);
      if (order == 0) begin
        core_reset_pin_n = 1'b1;
        repeat (2)
          @(negedge ring_clk);
        ring_reset_pin_n = 1'b1;
      end else begin
        ring_reset_pin_n = 1'b1;
        repeat (2)
          @(negedge ring_clk);
        core_reset_pin_n = 1'b1;
      end
      collect(id, CUT, seen);
      model_reset_core();
      expected_drops = 0;
      idle(70);
      check_all_registers();
      check_outputs();
      check_accesses("both resets");
    end
  endtask

  initial begin
    longint limit;
    #1;
    limit = longint'(ring_half_ps) * 2 * 400000;
    #(limit);
    $display("ERROR: watchdog expired");
    $fatal(1, "RING TEST FAIL");
  end

  initial begin
    errors = 0;
    answer_bit_latest = 0;
    last_access_time = 0;
    model_reset_core();
    repeat (5)
      @(negedge ring_clk);
    core_reset_pin_n = 1'b1;
    ring_reset_pin_n = 1'b1;
    // the host leaves the idle bits the node needs after its reset
    idle(67);
    wait_core_ready();

    test_registers();
    test_status();
    test_delay_table();
    test_back_to_back();
    test_report_race();
    test_ring_reset();
    test_core_reset_idle();
    test_core_reset_in_flight();
    test_both_reset();

    $display("latest read answer taken at bit %0d", answer_bit_latest);
    $display("requests left by a ring reset %0d, requests met while the core settled %0d, answers refused %0d",
             null_requests, settling_edges, rejected_answers);
    if (null_requests == 0)
      fail("no ring reset left a request toggle behind");
    if (settling_edges == 0)
      fail("no request reached the core while it settled after reset");
    $display("requests in the first cycle the core can see them after reset %0d", first_cycle_edges);
    if (first_cycle_edges == 0)
      fail("no request reached the core in the first cycle after its reset");
    if (answer_bit_latest > 31)
      fail("read answer later than bit 31");
    if (errors == 0) begin
      $display("RING TEST PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $fatal(1, "RING TEST FAIL");
    end
  end

endmodule
