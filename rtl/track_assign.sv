module track_assign (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        grid_start,
  input  logic        processed,
  input  logic [9:0]  first_point,
  input  logic [23:0] first_score,
  input  logic        second_found,
  input  logic [9:0]  second_point,
  input  logic [23:0] second_score,
  input  logic [1:0]  track_valid,
  input  logic [5:0]  track0_azimuth,
  input  logic [5:0]  track1_azimuth,
  input  logic [23:0] score_min,
  input  logic [5:0]  jump_dist,
  input  logic [5:0]  separation,
  output logic [23:0] score_min_hop,
  output logic [5:0]  jump_dist_hop,
  output logic        exchanged,
  output logic        found,
  output logic [1:0]  given,
  output logic [9:0]  point0,
  output logic [23:0] score0,
  output logic [9:0]  point1,
  output logic [23:0] score1
);

  function automatic logic [5:0] distance(input logic [5:0] azimuth, input logic [5:0] track_azimuth, input logic track_on);
    logic [5:0] steps;
    steps = (azimuth > track_azimuth) ? azimuth - track_azimuth : track_azimuth - azimuth;
    return track_on ? steps : 6'd0;
  endfunction

  logic       second_on;
  logic       first_valid;
  logic       second_valid;
  logic [5:0] first_to_0;
  logic [5:0] first_to_1;
  logic [5:0] second_to_0;
  logic [5:0] second_to_1;
  logic [6:0] cost_direct;
  logic [6:0] cost_exchanged;
  logic [5:0] single_to_0;
  logic [5:0] single_to_1;
  logic       single_target;
  logic       decision;

  // hop settings, taken with the grid engine's SEPARATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_min_hop <= '0;
      jump_dist_hop <= '0;
      second_on <= 1'b0;
    end else if (grid_start) begin
      score_min_hop <= score_min;
      jump_dist_hop <= jump_dist;
      second_on <= separation != 6'd0;
    end
  end

  assign first_valid = processed & ($signed(first_score) >= $signed(score_min_hop));
  assign second_valid = processed & second_found & ($signed(second_score) >= $signed(score_min_hop));

  // distances on the tracks before this hop's update
  assign first_to_0 = distance(first_point[5:0], track0_azimuth, track_valid[0]);
  assign first_to_1 = distance(first_point[5:0], track1_azimuth, track_valid[1]);
  assign second_to_0 = distance(second_point[5:0], track0_azimuth, track_valid[0]);
  assign second_to_1 = distance(second_point[5:0], track1_azimuth, track_valid[1]);

  assign cost_direct = 7'(first_to_0) + 7'(second_to_1);
  assign cost_exchanged = 7'(first_to_1) + 7'(second_to_0);

  // one valid candidate: the nearer valid track, or the free track when it is beyond jump_dist
  assign single_to_0 = first_valid ? first_to_0 : second_to_0;
  assign single_to_1 = first_valid ? first_to_1 : second_to_1;

  always_comb begin
    case (track_valid)
      2'b11:   single_target = single_to_1 < single_to_0;
      2'b10:   single_target = single_to_1 <= jump_dist_hop;
      2'b01:   single_target = single_to_0 > jump_dist_hop;
      default: single_target = 1'b0;
    endcase
  end

  always_comb begin
    if (first_valid && second_valid) begin
      decision = cost_exchanged < cost_direct;
    end else if (first_valid) begin
      decision = single_target;
    end else if (second_valid) begin
      decision = ~single_target;
    end else begin
      decision = 1'b0;
    end
  end

  // The refined points and the tracks stay still from the end of the grid pass to the update,
  // so this stage samples them every cycle and holds the hop's decision at the update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exchanged <= 1'b0;
      found <= 1'b0;
      given <= '0;
    end else begin
      exchanged <= second_on & decision;
      found <= processed & second_found;
      given[0] <= processed & (~(second_on & decision) | second_found);
      given[1] <= processed & ((second_on & decision) | second_found);
    end
  end

  assign point0 = ~given[0] ? 10'd0 : exchanged ? second_point : first_point;
  assign score0 = ~given[0] ? 24'd0 : exchanged ? second_score : first_score;
  assign point1 = ~given[1] ? 10'd0 : exchanged ? first_point : second_point;
  assign score1 = ~given[1] ? 24'd0 : exchanged ? first_score : second_score;

endmodule
