module grid_engine #(
  parameter int TALKERS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        grid_start,
  output logic        grid_done,
  output logic [9:0]  best_point,
  output logic [23:0] best_score,
  output logic        read_enable,
  output logic [9:0]  read_point,
  output logic        half_start,
  input  logic [1:0]  sum_valid,
  input  logic [47:0] sums,
  input  logic [5:0]  separation,
  output logic        second_found,
  output logic [9:0]  second_point,
  output logic [23:0] second_score
);

  localparam int RANK_BITS = (TALKERS == 2) ? 3 : 2;

  function automatic logic apart(input logic [5:0] azimuth, input logic [5:0] first, input logic [5:0] steps);
    logic [5:0] distance;
    distance = (azimuth > first) ? azimuth - first : first - azimuth;
    return distance >= steps;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    COARSE,
    COARSE_DRAIN,
    FINE,
    FINE_DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  wait_count;
  logic [7:0]  coarse_index;
  logic [RANK_BITS-1:0] rank;
  logic [2:0]  offset_index;
  logic        issue_1;
  logic        issue_2;

  logic [9:0]  queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;

  logic               score_valid;
  logic signed [23:0] score;
  logic [9:0]         score_point;

  logic               top_valid [4];
  logic signed [23:0] top_score [4];
  logic [9:0]         top_point [4];
  logic [3:0]         beats;

  logic signed [3:0]  offset;
  logic [10:0]        candidate;
  logic               candidate_inside;
  logic               last_slot;
  logic               issue_coarse;
  logic               issue_fine;
  logic               issue;
  logic               pop;
  logic               better;
  logic               ranking;
  logic               drained;
  logic               scan_done;
  logic [9:0]         candidate_point;
  logic [RANK_BITS-1:0] last_rank;
  logic               score_far;

  // fine offsets -3 to +3 without 0
  always_comb begin
    case (offset_index)
      3'd0:    offset = -4'sd3;
      3'd1:    offset = -4'sd2;
      3'd2:    offset = -4'sd1;
      3'd3:    offset = 4'sd1;
      3'd4:    offset = 4'sd2;
      default: offset = 4'sd3;
    endcase
  end

  assign candidate = {1'b0, candidate_point} + 11'(offset);
  assign candidate_inside = ~candidate[10];
  assign last_slot = (rank == last_rank) & (offset_index == 3'd5);

  assign issue_coarse = (state == COARSE) & (wait_count == 3'd0);
  assign issue_fine = (state == FINE) & (wait_count == 3'd0) & candidate_inside;
  assign issue = issue_coarse | issue_fine;
  assign pop = score_valid;
  assign drained = (queue_count == 3'd0) & ~read_enable;

  // pass sequence, one point every seven cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      coarse_index <= '0;
      rank <= '0;
      offset_index <= '0;
      grid_done <= 1'b0;
    end else begin
      grid_done <= 1'b0;
      if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end else if (issue) begin
        wait_count <= 3'd6;
      end
      case (state)
        IDLE: begin
          if (grid_start) begin
            state <= COARSE;
            coarse_index <= '0;
            wait_count <= '0;
          end
        end
        COARSE: begin
          if (issue_coarse) begin
            coarse_index <= coarse_index + 8'd1;
            if (coarse_index == 8'd255) begin
              state <= COARSE_DRAIN;
            end
          end
        end
        COARSE_DRAIN: begin
          if (drained && scan_done) begin
            state <= FINE;
            rank <= '0;
            offset_index <= '0;
          end
        end
        FINE: begin
          if (wait_count == 3'd0) begin
            if (offset_index == 3'd5) begin
              offset_index <= '0;
              rank <= rank + 1'b1;
            end else begin
              offset_index <= offset_index + 3'd1;
            end
            if (last_slot) begin
              state <= FINE_DRAIN;
            end
          end
        end
        default: begin
          if (drained) begin
            state <= IDLE;
            grid_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // delay-table read, and the halves start when its word arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_point <= '0;
      issue_1 <= 1'b0;
      issue_2 <= 1'b0;
      half_start <= 1'b0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        read_point <= issue_coarse ? {coarse_index, 2'b00} : candidate[9:0];
      end
      issue_1 <= read_enable;
      issue_2 <= issue_1;
      half_start <= issue_2;
    end
  end

  // points in flight, in issue order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (read_enable) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(read_enable) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      queue[queue_write] <= read_point;
    end
  end

  // both halves summed once a point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= sum_valid[0] & sum_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    score <= sums[23:0] + sums[47:24];
  end

  assign score_point = queue[queue_read];

  // coarse top four, ties to the lower point
  assign ranking = score_valid & ((state == COARSE) | (state == COARSE_DRAIN));

  for (genvar entry = 0; entry < 4; entry++) begin : g_rank
    logic               next_valid;
    logic signed [23:0] next_score;
    logic [9:0]         next_point;

    assign beats[entry] = ~top_valid[entry] | (score > top_score[entry]) | ((score == top_score[entry]) & (score_point < top_point[entry]));

    if (entry == 0) begin : g_head
      assign next_valid = 1'b1;
      assign next_score = score;
      assign next_point = score_point;
    end else begin : g_tail
      logic take_new;

      assign take_new = ~beats[entry-1];
      assign next_valid = take_new | top_valid[entry-1];
      assign next_score = take_new ? score : top_score[entry-1];
      assign next_point = take_new ? score_point : top_point[entry-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        top_valid[entry] <= 1'b0;
        top_point[entry] <= '0;
      end else if (grid_start && state == IDLE) begin
        top_valid[entry] <= 1'b0;
      end else if (ranking && beats[entry]) begin
        top_valid[entry] <= next_valid;
        top_point[entry] <= next_point;
      end
    end

    always_ff @(posedge clk) begin
      if (ranking && beats[entry]) begin
        top_score[entry] <= next_score;
      end
    end
  end

  // best point over the first coarse candidate and the fine points
  assign better = (score > $signed(best_score)) | ((score == $signed(best_score)) & (score_point < best_point));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_point <= '0;
      best_score <= '0;
    end else if (state == COARSE_DRAIN && drained) begin
      best_point <= top_point[0];
      best_score <= top_score[0];
    end else if (score_valid && better && !ranking && !score_far) begin
      best_point <= score_point;
      best_score <= score;
    end
  end

  if (TALKERS == 2) begin : g_dual
    logic [5:0]         separation_hop;
    logic               separation_on;
    logic [5:0]         first_azimuth;
    logic signed [23:0] entry_score [16];
    logic [3:0]         entry_upper [16];
    logic signed [23:0] entry_current;
    logic               entry_take;
    logic [4:0]         scan_index;
    logic               scanning;
    logic [9:0]         entry_point;
    logic signed [23:0] entry_value;
    logic               entry_far;
    logic [3:0]         top_far;
    logic [3:0]         near_top;
    logic [3:0]         near_hit;
    logic               read_far;
    logic               queue_far [4];
    logic               fifth;
    logic [9:0]         fifth_point;
    logic signed [23:0] far_value;
    logic [9:0]         far_point;
    logic               far_better;
    logic               far_take;

    assign separation_on = separation_hop != 6'd0;
    assign first_azimuth = top_point[0][5:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        separation_hop <= '0;
      end else if (grid_start && state == IDLE) begin
        separation_hop <= separation;
      end
    end

    // best coarse point of each azimuth, row 0 first
    assign entry_current = entry_score[score_point[5:2]];
    assign entry_take = ranking & ((score_point[9:6] == 4'd0) | (score > entry_current));

    for (genvar k = 0; k < 16; k++) begin : g_entry
      always_ff @(posedge clk) begin
        if (entry_take && score_point[5:2] == 4'(k)) begin
          entry_score[k] <= score;
          entry_upper[k] <= score_point[9:6];
        end
      end
    end

    // entry scan, one a cycle after the coarse pass
    assign scanning = (state == COARSE_DRAIN) & drained & ~scan_index[4];
    assign scan_done = scan_index[4];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scan_index <= '0;
      end else if (grid_start && state == IDLE) begin
        scan_index <= '0;
      end else if (scanning) begin
        scan_index <= scan_index + 5'd1;
      end
    end

    assign entry_point = {entry_upper[scan_index[3:0]], scan_index[3:0], 2'b00};
    assign entry_value = entry_score[scan_index[3:0]];
    assign entry_far = separation_on & apart(entry_point[5:0], first_azimuth, separation_hop);

    // side of each point
    for (genvar j = 0; j < 4; j++) begin : g_top_side
      logic signed [10:0] step;

      assign top_far[j] = separation_on & apart(top_point[j][5:0], first_azimuth, separation_hop);
      assign step = $signed({1'b0, read_point}) - $signed({1'b0, top_point[j]});
      assign near_hit[j] = near_top[j] & (step >= -11'sd3) & (step <= 11'sd3);
    end

    always_ff @(posedge clk) begin
      near_top <= ~top_far;
    end

    // A point within reach of a near candidate stays near even when it is apart from c1, so no
    // point of c1's own neighbourhood, including the previous row's, can become the second point.
    assign read_far = separation_on & apart(read_point[5:0], first_azimuth, separation_hop) & ~|near_hit;

    always_ff @(posedge clk) begin
      if (read_enable) begin
        queue_far[queue_write] <= read_far;
      end
    end

    assign score_far = queue_far[queue_read];

    // far best, c2 from the scan and then far fine points
    assign far_value = scanning ? entry_value : score;
    assign far_point = scanning ? entry_point : score_point;
    assign far_better = ~second_found | (far_value > $signed(second_score)) | ((far_value == $signed(second_score)) & (far_point < second_point));
    assign far_take = far_better & ((scanning & entry_far) | (score_valid & ~ranking & score_far));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_found <= 1'b0;
        second_point <= '0;
        second_score <= '0;
      end else if (grid_start && state == IDLE) begin
        second_found <= 1'b0;
        second_point <= '0;
        second_score <= '0;
      end else if (far_take) begin
        second_found <= 1'b1;
        second_point <= far_point;
        second_score <= far_value;
      end
    end

    // c2 as a fifth candidate when none of the four is far
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifth <= 1'b0;
        fifth_point <= '0;
      end else if (scanning) begin
        fifth <= 1'b0;
      end else if (state == COARSE_DRAIN && scan_done) begin
        fifth <= second_found & ~|top_far;
        fifth_point <= second_point;
      end
    end

    assign last_rank = fifth ? 3'd4 : 3'd3;
    assign candidate_point = rank[2] ? fifth_point : top_point[rank[1:0]];
  end else begin : g_single
    assign scan_done = 1'b1;
    assign last_rank = 2'd3;
    assign candidate_point = top_point[rank];
    assign score_far = 1'b0;
    assign second_found = 1'b0;
    assign second_point = '0;
    assign second_score = '0;
  end

endmodule
