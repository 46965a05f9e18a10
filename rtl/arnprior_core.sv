module arnprior_core #(
  parameter int LANES = 2,
  parameter int TALKERS = 1
) (
  input  logic       core_clk,
  input  logic       tdm_bclk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       tdm_data,
  input  logic       tdm_fsync,
  input  logic       ring_in,
  output logic       ring_out,
  output logic       report_ready,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic             core_rst_n;
  logic             tdm_rst_n;
  logic             ring_rst_n;
  logic             proc_rst_n;
  logic             test_enable;

  logic             enable_if;
  logic [LANES-1:0] enable_lane;
  logic [1:0]       enable_grid;
  logic             clk_if;
  logic [LANES-1:0] clk_lane;
  logic [1:0]       clk_grid;

  logic [95:0]      frame_data;
  logic             frame_toggle;
  logic [7:0]       sync_errors_gray;

  logic             fb_write;
  logic [7:0]       fb_write_address;
  logic [47:0]      fb_mask;
  logic [191:0]     fb_write_data;
  logic             fb_read;
  logic [7:0]       fb_read_address;
  logic [191:0]     fb_read_data;

  logic             hop_end;
  logic [15:0]      hop_number;
  logic [31:0]      energy_max;
  logic [9:0]       stored;
  logic [6:0]       write_word;
  logic [15:0]      drop_count;

  logic             snap_start;
  logic             snap_busy;
  logic             snap_done;
  logic             snap_we;
  logic [7:0]       snap_addr;
  logic [255:0]     snap_data;

  logic             xf_start;
  logic             xf_done;
  logic [3:0]       gcc_we;
  logic [31:0]      gcc_addr;
  logic [7:0]       gcc_half;
  logic [127:0]     gcc_data;

  logic             grid_start;
  logic             grid_done;
  logic [9:0]       best_point;
  logic [23:0]      best_score;
  logic [5:0]       separation;
  logic             second_found;
  logic [9:0]       second_point;
  logic [23:0]      second_score;
  logic [9:0]       report_point;
  logic [23:0]      report_score;

  logic             update;
  logic             processed;
  logic [9:0]       track_point [TALKERS];
  logic [9:0]       az_f [TALKERS];
  logic [7:0]       track_flags [TALKERS];
  logic             track_valid [TALKERS];
  logic             track_processed [TALKERS];
  logic [9:0]       track_input_point [TALKERS];
  logic [23:0]      track_input_score [TALKERS];
  logic [23:0]      track_score_min;
  logic [5:0]       track_jump_dist;
  logic [63:0]      report1;

  logic             report_we;
  logic [127:0]     report;
  logic             busy;
  logic [15:0]      overrun_count;

  logic             request_toggle;
  logic             request_write;
  logic [7:0]       request_address;
  logic [31:0]      request_data;
  logic             response_toggle;
  logic [31:0]      response_data;
  logic             core_ready;
  logic             report_unread;
  logic             soft_reset;
  logic [31:0]      energy_threshold;
  logic [23:0]      score_min;
  logic [5:0]       jump_dist;
  logic [3:0]       jump_hops;
  logic [3:0]       hold_hops;
  logic [2:0]       smooth_shift;
  logic             dt_we;
  logic [9:0]       dt_point;
  logic [63:0]      dt_data;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_tdm_reset (
    .clk       (tdm_bclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tdm_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // clock gates at the root of core_clk
  // scan_en alone opens the gates for shift; in capture each gate follows its functional enable, so a fault
  // on an enable is observable
  assign test_enable = scan_en;

  clock_gate u_gate_if (
    .clk         (core_clk),
    .enable      (enable_if),
    .test_enable (test_enable),
    .gclk        (clk_if)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane_gate
    clock_gate u_gate_lane (
      .clk         (core_clk),
      .enable      (enable_lane[l]),
      .test_enable (test_enable),
      .gclk        (clk_lane[l])
    );
  end

  for (genvar h = 0; h < 2; h++) begin : g_grid_gate
    clock_gate u_gate_grid (
      .clk         (core_clk),
      .enable      (enable_grid[h]),
      .test_enable (test_enable),
      .gclk        (clk_grid[h])
    );
  end

  // samples in
  tdm_receiver u_tdm_receiver (
    .tdm_bclk         (tdm_bclk),
    .rst_n            (tdm_rst_n),
    .tdm_data         (tdm_data),
    .tdm_fsync        (tdm_fsync),
    .frame_data       (frame_data),
    .frame_toggle     (frame_toggle),
    .sync_errors_gray (sync_errors_gray)
  );

  sample_writer u_sample_writer (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .rst_n        (proc_rst_n),
    .frame_data   (frame_data),
    .frame_toggle (frame_toggle),
    .snap_busy    (snap_busy),
    .fb_write     (fb_write),
    .fb_address   (fb_write_address),
    .fb_mask      (fb_mask),
    .fb_data      (fb_write_data),
    .hop_end      (hop_end),
    .hop_number   (hop_number),
    .energy_max   (energy_max),
    .stored       (stored),
    .write_word   (write_word),
    .drop_count   (drop_count)
  );

  frame_buffer u_frame_buffer (
    .clk           (core_clk),
    .write_enable  (fb_write),
    .write_address (fb_write_address),
    .write_mask    (fb_mask),
    .write_data    (fb_write_data),
    .read_enable   (fb_read),
    .read_address  (fb_read_address),
    .read_data     (fb_read_data)
  );

  snapshot u_snapshot (
    .clk        (core_clk),
    .rst_n      (proc_rst_n),
    .start      (snap_start),
    .write_word (write_word),
    .stored     (stored),
    .busy       (snap_busy),
    .done       (snap_done),
    .fb_read    (fb_read),
    .fb_address (fb_read_address),
    .fb_data    (fb_read_data),
    .snap_we    (snap_we),
    .snap_addr  (snap_addr),
    .snap_data  (snap_data)
  );

  // hop control
  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (core_clk),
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
    .best_point       (report_point),
    .best_score       (report_score),
    .update           (update),
    .processed        (processed),
    .track_point      (track_point[0]),
    .az_f             (az_f[0]),
    .track_flags      (track_flags[0]),
    .report_we        (report_we),
    .report           (report),
    .busy             (busy),
    .overrun_count    (overrun_count),
    .enable_if        (enable_if),
    .enable_lane      (enable_lane),
    .enable_grid      (enable_grid)
  );

  // spectra and correlations
  transform #(
    .LANES (LANES)
  ) u_transform (
    .clk_if    (clk_if),
    .clk_lane  (clk_lane),
    .rst_n     (proc_rst_n),
    .xf_start  (xf_start),
    .xf_done   (xf_done),
    .snap_we   (snap_we),
    .snap_addr (snap_addr),
    .snap_data (snap_data),
    .gcc_we    (gcc_we),
    .gcc_addr  (gcc_addr),
    .gcc_half  (gcc_half),
    .gcc_data  (gcc_data)
  );

  // grid search
  grid #(
    .TALKERS (TALKERS)
  ) u_grid (
    .core_clk   (core_clk),
    .clk_if     (clk_if),
    .clk_grid   (clk_grid),
    .core_rst_n (core_rst_n),
    .rst_n      (proc_rst_n),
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

  // track inputs
  if (TALKERS == 2) begin : g_assign
    logic        exchanged;
    logic        found;
    logic [1:0]  given;
    logic [9:0]  point1;
    logic [23:0] score1;
    logic [7:0]  flags1;
    logic [9:0]  report1_point;
    logic [23:0] report1_score;

    track_assign u_track_assign (
      .clk            (clk_grid[0]),
      .rst_n          (proc_rst_n),
      .grid_start     (grid_start),
      .processed      (processed),
      .first_point    (best_point),
      .first_score    (best_score),
      .second_found   (second_found),
      .second_point   (second_point),
      .second_score   (second_score),
      .track_valid    ({track_valid[1], track_valid[0]}),
      .track0_azimuth (track_point[0][5:0]),
      .track1_azimuth (track_point[1][5:0]),
      .score_min      (score_min),
      .jump_dist      (jump_dist),
      .separation     (separation),
      .score_min_hop  (track_score_min),
      .jump_dist_hop  (track_jump_dist),
      .exchanged      (exchanged),
      .found          (found),
      .given          (given),
      .point0         (report_point),
      .score0         (report_score),
      .point1         (point1),
      .score1         (score1)
    );

    assign track_processed[0] = given[0];
    assign track_processed[1] = given[1];
    assign track_input_point[0] = report_point;
    assign track_input_point[1] = point1;
    assign track_input_score[0] = report_score;
    assign track_input_score[1] = score1;

    // second report, with processed and skipped as in the first
    assign flags1 = track_flags[1] | (report[31:24] & 8'h42);
    assign report1_point = processed ? point1 : 10'd0;
    assign report1_score = processed ? score1 : 24'd0;
    assign report1 = {found, exchanged, report1_score, report1_point, az_f[1], track_point[1], flags1};
  end else begin : g_direct
    assign report_point = best_point;
    assign report_score = best_score;
    assign track_processed[0] = processed;
    assign track_input_point[0] = best_point;
    assign track_input_score[0] = best_score;
    assign track_score_min = score_min;
    assign track_jump_dist = jump_dist;
    assign report1 = 64'd0;
  end

  for (genvar t = 0; t < TALKERS; t++) begin : g_tracker
    tracker u_tracker (
      .clk          (clk_grid[0]),
      .rst_n        (proc_rst_n),
      .update       (update),
      .processed    (track_processed[t]),
      .point        (track_input_point[t]),
      .score        (track_input_score[t]),
      .score_min    (track_score_min),
      .jump_dist    (track_jump_dist),
      .jump_hops    (jump_hops),
      .hold_hops    (hold_hops),
      .smooth_shift (smooth_shift),
      .valid        (track_valid[t]),
      .track_point  (track_point[t]),
      .az_f         (az_f[t]),
      .flags        (track_flags[t])
    );
  end

  // registers and the ring
  register_file #(
    .TALKERS (TALKERS)
  ) u_register_file (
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
    .dt_data          (dt_data),
    .report1          (report1),
    .separation       (separation)
  );

  ring_node u_ring_node (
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

  // chains are stitched in the layout flow
  assign scan_out = 8'd0;

endmodule
