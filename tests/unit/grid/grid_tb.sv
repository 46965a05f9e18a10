`timescale 1ns/1ps

module grid_tb #(
  parameter int TALKERS = 1
);

  localparam int MAX_WRITES = 4096;
  localparam int MAX_EVENTS = 256;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic grid_enable = 1'b1;
  logic if_enable = 1'b1;
  logic if_open;
  logic grid_open;
  logic clk_if;
  logic [1:0] clk_grid;

  logic [3:0]   gcc_we = '0;
  logic [31:0]  gcc_addr = '0;
  logic [7:0]   gcc_half = '0;
  logic [127:0] gcc_data = '0;
  logic         dt_we = 1'b0;
  logic [9:0]   dt_point = '0;
  logic [63:0]  dt_data = '0;
  logic         grid_start = 1'b0;
  logic         grid_done;
  logic [9:0]   best_point;
  logic [23:0]  best_score;
  logic [5:0]   separation = '0;
  logic         second_found;
  logic [9:0]   second_point;
  logic [23:0]  second_score;

  logic [255:0] gcc_writes [MAX_WRITES];
  logic [63:0]  table_words [1024];
  logic [127:0] events [MAX_EVENTS];

  string folder;
  int gcc_lines;
  int event_count;
  int passes;
  int abort_offset;
  int cycle = 0;
  int pass_start;
  int next_event = 0;
  logic [9:0]  held_point;
  logic [23:0] held_score;
  logic [9:0]  held_second;
  logic        holding = 1'b0;
  logic        fresh = 1'b1;
  int          separation_steps;

  // the gates open on the low phase, as the kit's latch gate does
  always_latch begin
    if (!clk) begin
      if_open = if_enable;
    end
  end

  always_latch begin
    if (!clk) begin
      grid_open = grid_enable;
    end
  end

  assign clk_if = clk & if_open;
  assign clk_grid = {2{clk & grid_open}};

  grid #(
    .TALKERS (TALKERS)
  ) dut (
    .core_clk   (clk),
    .clk_if     (clk_if),
    .clk_grid   (clk_grid),
    .core_rst_n (core_rst_n),
    .rst_n      (rst_n),
    .gcc_we     (gcc_we),
    .gcc_addr   (gcc_addr),
    .gcc_half   (gcc_half),
    .gcc_data   (gcc_data),
    .dt_we      (dt_we),
    .dt_point   (dt_point),
    .dt_data    (dt_data),
    .grid_start (grid_start),
    .grid_done  (grid_done),
    .best_point   (best_point),
    .best_score   (best_score),
    .separation   (separation),
    .second_found (second_found),
    .second_point (second_point),
    .second_score (second_score)
  );

  always #3.2552 clk = ~clk;

  // event log for the checker
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // no pass started since the processing reset
  always @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (grid_start) begin
      fresh <= 1'b0;
    end
  end

  // nothing is logged before the reset has acted
  always @(posedge clk) begin
    if (core_rst_n) begin
      if (dut.u_engine.read_enable) begin
        $display("READ %0d %0d", cycle, dut.u_engine.read_point);
      end
      if (dut.u_delay_table.g_macro[0].u_macro.en && dut.u_delay_table.g_macro[0].u_macro.we) begin
        $display("WRITE %0d %0d %h", cycle, {2'd0, dut.u_delay_table.g_macro[0].u_macro.addr}, dut.u_delay_table.g_macro[0].u_macro.wdata);
      end
      if (dut.u_delay_table.g_macro[1].u_macro.en && dut.u_delay_table.g_macro[1].u_macro.we) begin
        $display("WRITE %0d %0d %h", cycle, {2'd1, dut.u_delay_table.g_macro[1].u_macro.addr}, dut.u_delay_table.g_macro[1].u_macro.wdata);
      end
      if (dut.u_delay_table.g_macro[2].u_macro.en && dut.u_delay_table.g_macro[2].u_macro.we) begin
        $display("WRITE %0d %0d %h", cycle, {2'd2, dut.u_delay_table.g_macro[2].u_macro.addr}, dut.u_delay_table.g_macro[2].u_macro.wdata);
      end
      if (dut.u_delay_table.g_macro[3].u_macro.en && dut.u_delay_table.g_macro[3].u_macro.we) begin
        $display("WRITE %0d %0d %h", cycle, {2'd3, dut.u_delay_table.g_macro[3].u_macro.addr}, dut.u_delay_table.g_macro[3].u_macro.wdata);
      end
      if (dt_we) begin
        $display("DTWE %0d %0d %h", cycle, dt_point, dt_data);
      end
      if (dut.u_engine.score_valid) begin
        $display("SCORE %0d %0d %0d", cycle, dut.u_engine.score_point, $signed(dut.u_engine.score));
      end
      if (grid_done) begin
        $display("DONE %0d %0d %0d %0d %0d %0d %0d", cycle, cycle - pass_start, best_point, $signed(best_score),
                 second_found, second_point, $signed(second_score));
      end
      if (fresh && (second_found || second_point != '0 || second_score != '0)) begin
        $display("RESET_ERROR %0d %0d %0d %0d", cycle, second_found, second_point, $signed(second_score));
      end
      if (holding && (best_point !== held_point || best_score !== held_score || second_point !== held_second)) begin
        $display("HOLD_ERROR %0d", cycle);
      end
    end
  end

  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic load_point(input logic [9:0] point, input logic [63:0] data);
    dt_we = 1'b1;
    dt_point = point;
    dt_data = data;
    step(1);
    dt_we = 1'b0;
    dt_point = $urandom;
    dt_data = {$urandom, $urandom};
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "build/grid/unit/random";
    end
    if (!$value$plusargs("gcc_lines=%d", gcc_lines)) begin
      gcc_lines = 0;
    end
    if (!$value$plusargs("events=%d", event_count)) begin
      event_count = 0;
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 1;
    end
    if (!$value$plusargs("abort=%d", abort_offset)) begin
      abort_offset = 0;
    end
    if ($value$plusargs("separation=%d", separation_steps)) begin
      separation = 6'(separation_steps);
    end
    $readmemh({folder, "/gcc.hex"}, gcc_writes);
    $readmemh({folder, "/table.hex"}, table_words);
    if (event_count > 0) begin
      $readmemh({folder, "/events.hex"}, events);
    end

    // gates stay open during reset, as in the core
    step(3);
    core_rst_n = 1'b1;
    rst_n = 1'b1;
    step(2);

    // gcc store through the lane write ports
    for (int line = 0; line < gcc_lines; line++) begin
      for (int bank = 0; bank < 4; bank++) begin
        gcc_we[bank] = gcc_writes[line][64*bank+63];
        gcc_half[2*bank +: 2] = gcc_writes[line][64*bank+40 +: 2];
        gcc_addr[8*bank +: 8] = gcc_writes[line][64*bank+32 +: 8];
        gcc_data[32*bank +: 32] = gcc_writes[line][64*bank +: 32];
      end
      step(1);
    end
    gcc_we = '0;
    step(1);

    // delay table at the ring's pace
    for (int point = 0; point < 1024; point++) begin
      load_point(10'(point), table_words[point]);
      step(127);
    end
    grid_enable = 1'b0;
    if_enable = 1'b0;
    step(4);

    for (int pass = 0; pass < passes; pass++) begin
      grid_enable = 1'b1;
      if_enable = 1'b1;
      step(2);
      holding = 1'b0;
      grid_start = 1'b1;
      pass_start = cycle;
      step(1);
      grid_start = 1'b0;
      for (int offset = 1; offset < 4000 && !grid_done; offset++) begin
        if (pass == 0 && offset == abort_offset) begin
          // processing reset in mid-pass; the delay table keeps its held write
          rst_n = 1'b0;
          step(3);
          $display("ABORT %0d", cycle);
          rst_n = 1'b1;
          break;
        end else if (next_event < event_count && events[next_event][119:112] == 8'(pass) && events[next_event][111:96] == 16'(offset)) begin
          load_point(events[next_event][73:64], events[next_event][63:0]);
          next_event++;
        end else begin
          step(1);
        end
      end
      if (pass == 0 && abort_offset > 0) begin
        step(2);
        continue;
      end
      if (!grid_done) begin
        $display("TIMEOUT pass %0d", pass);
        $finish;
      end
      held_point = best_point;
      held_score = best_score;
      held_second = second_point;
      step(1);
      holding = 1'b1;
      step(3);
      grid_enable = 1'b0;
      if_enable = 1'b0;
      step(20);
    end
    holding = 1'b0;
    $display("END");
    $finish;
  end

endmodule
