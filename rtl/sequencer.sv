module sequencer #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             soft_reset,
  input  logic             test_mode,
  output logic             proc_rst_n,
  input  logic             hop_end,
  input  logic [15:0]      hop_number,
  input  logic [31:0]      energy_max,
  input  logic [31:0]      energy_threshold,
  output logic             snap_start,
  input  logic             snap_done,
  output logic             xf_start,
  input  logic             xf_done,
  output logic             grid_start,
  input  logic             grid_done,
  input  logic [9:0]       best_point,
  input  logic [23:0]      best_score,
  output logic             update,
  output logic             processed,
  input  logic [9:0]       track_point,
  input  logic [9:0]       az_f,
  input  logic [7:0]       track_flags,
  output logic             report_we,
  output logic [127:0]     report,
  output logic             busy,
  output logic [15:0]      overrun_count,
  output logic             enable_if,
  output logic [LANES-1:0] enable_lane,
  output logic [1:0]       enable_grid
);

  typedef enum logic [3:0] {
    IDLE,
    SNAP,
    XF_LEAD,
    XF_START,
    XF_WAIT,
    GRID_LEAD,
    GRID_START,
    GRID_WAIT,
    GATED_LEAD,
    TRACK,
    REPORT
  } state_t;

  logic        proc_rst_q;
  state_t      state;
  state_t      state_next;
  logic        pass;
  logic        skip;
  logic        skipped;
  logic [15:0] report_hop;
  logic [31:0] report_energy;
  logic [9:0]  report_point;
  logic [23:0] report_score;
  logic [7:0]  flags;

  // processing reset: core reset or soft reset, released on a clock edge
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      proc_rst_q <= 1'b0;
    end else begin
      proc_rst_q <= ~soft_reset;
    end
  end

  // scan controls the reset directly
  assign proc_rst_n = test_mode ? core_rst_n : proc_rst_q;

  // hop decision
  assign pass = energy_max >= energy_threshold;
  assign snap_start = hop_end & pass & (state == IDLE);
  assign skip = hop_end & pass & (state != IDLE);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (hop_end) begin
          state_next = pass ? SNAP : GATED_LEAD;
        end
      end
      SNAP: begin
        if (snap_done) begin
          state_next = XF_LEAD;
        end
      end
      XF_LEAD: state_next = XF_START;
      XF_START: state_next = XF_WAIT;
      XF_WAIT: begin
        if (xf_done) begin
          state_next = GRID_LEAD;
        end
      end
      GRID_LEAD: state_next = GRID_START;
      GRID_START: state_next = GRID_WAIT;
      GRID_WAIT: begin
        if (grid_done) begin
          state_next = TRACK;
        end
      end
      GATED_LEAD: state_next = TRACK;
      TRACK: state_next = REPORT;
      REPORT: state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign xf_start = state == XF_START;
  assign grid_start = state == GRID_START;
  assign update = state == TRACK;
  assign report_we = state == REPORT;
  assign busy = state != IDLE;

  // clock gates open one cycle ahead of use, and stay open in processing reset
  always_ff @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      enable_if <= 1'b1;
      enable_lane <= '1;
      enable_grid <= 2'b11;
    end else begin
      enable_if <= state_next inside {SNAP, XF_LEAD, XF_START, XF_WAIT, GRID_LEAD, GRID_START, GRID_WAIT};
      enable_lane <= {LANES{state_next inside {XF_LEAD, XF_START, XF_WAIT}}};
      enable_grid[0] <= state_next inside {GRID_LEAD, GRID_START, GRID_WAIT, GATED_LEAD, TRACK};
      enable_grid[1] <= state_next inside {GRID_LEAD, GRID_START, GRID_WAIT};
    end
  end

  // hop latched at the decision
  always_ff @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      processed <= 1'b0;
      report_hop <= 16'd0;
    end else if (hop_end && state == IDLE) begin
      processed <= pass;
      report_hop <= hop_number;
    end
  end

  always_ff @(posedge clk) begin
    if (hop_end && state == IDLE) begin
      report_energy <= energy_max;
    end
  end

  // skipped hops
  always_ff @(posedge clk or negedge proc_rst_n) begin
    if (!proc_rst_n) begin
      skipped <= 1'b0;
    end else if (skip) begin
      skipped <= 1'b1;
    end else if (report_we) begin
      skipped <= 1'b0;
    end
  end

  // a status register, so soft reset keeps it
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overrun_count <= 16'd0;
    end else if (skip && overrun_count != 16'hFFFF) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // report words
  assign report_point = processed ? best_point : 10'd0;
  assign report_score = processed ? best_score : 24'd0;
  assign flags = track_flags | {1'b0, skipped, 4'd0, processed, 1'b0};

  assign report[31:0] = {flags, 8'd0, report_hop};
  assign report[63:32] = {2'd0, report_point, az_f, track_point};
  assign report[95:64] = {{8{report_score[23]}}, report_score};
  assign report[127:96] = report_energy;

endmodule
