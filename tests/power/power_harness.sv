`timescale 1ns / 1ps

module power_harness;

  import "DPI-C" function void activity_window(input int window);

  localparam int NONE = 0;
  localparam int FULL = 1;
  localparam int IDLE = 2;

  arnprior_tb bench ();

  int window = NONE;
  bit gates_open = 1'b0;

  initial
    gates_open = $test$plusargs("gates_open");

  task automatic open_idle();
    if (gates_open) begin
      force bench.scan_en = 1'b1;
      $display("POWER gates_open");
    end
    window = IDLE;
    activity_window(IDLE);
  endtask

  task automatic close_idle();
    activity_window(NONE);
    if (gates_open)
      release bench.scan_en;
  endtask

  always @(posedge bench.report_ready)
    $display("POWER report %0.3f", $realtime);

`ifdef POWER_FIXED_WINDOWS

  // windows found on another netlist of the same design, in ps, for netlists whose units are flattened
  longint full_from = 0;
  longint idle_from = 0;
  longint window_length = 0;

  initial begin
    if (!$value$plusargs("full_from=%d", full_from) || !$value$plusargs("idle_from=%d", idle_from) ||
        !$value$plusargs("window_length=%d", window_length) || idle_from < full_from + window_length) begin
      $display("POWER window plusargs missing or overlapping");
      $finish;
    end
    #(real'(full_from) / 1000.0);
    window = FULL;
    activity_window(FULL);
    #(real'(window_length) / 1000.0);
    activity_window(NONE);
    #(real'(idle_from - full_from - window_length) / 1000.0);
    open_idle();
    #(real'(window_length) / 1000.0);
    close_idle();
  end

`else

  int power_hop = 3;
  int snapshots = 0;
  realtime full_start = 0.0;
  realtime full_length = 0.0;

  initial begin
    void'($value$plusargs("power_hop=%d", power_hop));
    $display("POWER hop %0d", power_hop);
  end

  // events that place the windows, sampled on the core clock
  logic core_clk;
  logic hop_end;
  logic snapshot_busy;
  logic sequencer_busy;
  logic enable_if;
  logic [1:0] enable_lane;
  logic [1:0] enable_grid;

  assign core_clk = bench.core_clk;
  assign hop_end = bench.dut.u_core.u_sequencer.hop_end;
  assign snapshot_busy = bench.dut.u_core.u_snapshot.busy;
  assign sequencer_busy = bench.dut.u_core.u_sequencer.busy;
  assign enable_if = bench.dut.u_core.u_sequencer.enable_if;
  assign enable_lane = bench.dut.u_core.u_sequencer.enable_lane;
  assign enable_grid = bench.dut.u_core.u_sequencer.enable_grid;

  logic snapshot_seen = 1'b0;
  logic busy_seen = 1'b0;
  logic [4:0] enables_seen = '0;

  always @(posedge core_clk) begin
    if (hop_end === 1'b1)
      $display("POWER hop_end %0.3f", $realtime);
    if (snapshot_busy === 1'b1 && snapshot_seen !== 1'b1) begin
      snapshots++;
      $display("POWER snapshot %0.3f", $realtime);
      if (snapshots == power_hop && window == NONE) begin
        window = FULL;
        full_start = $realtime;
        activity_window(FULL);
      end
    end
    if (sequencer_busy !== busy_seen)
      $display("POWER busy %0b %0.3f", sequencer_busy, $realtime);
    if ({enable_if, enable_lane, enable_grid} !== enables_seen)
      $display("POWER enables %b %0.3f", {enable_if, enable_lane, enable_grid}, $realtime);
    snapshot_seen = snapshot_busy;
    busy_seen = sequencer_busy;
    enables_seen = {enable_if, enable_lane, enable_grid};
  end

  // the idle window starts at the report and lasts as long as the full-load one
  always @(posedge bench.report_ready) begin
    if (window == FULL) begin
      full_length = $realtime - full_start;
      activity_window(NONE);
      open_idle();
      #(full_length);
      close_idle();
    end
  end

`endif

endmodule
