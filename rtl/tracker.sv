module tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update,
  input  logic        processed,
  input  logic [9:0]  point,
  input  logic [23:0] score,
  input  logic [23:0] score_min,
  input  logic [5:0]  jump_dist,
  input  logic [3:0]  jump_hops,
  input  logic [3:0]  hold_hops,
  input  logic [2:0]  smooth_shift,
  output logic        valid,
  output logic [9:0]  track_point,
  output logic [9:0]  az_f,
  output logic [7:0]  flags
);

  localparam int VALID = 0;
  localparam int DETECT = 2;
  localparam int JUMP = 3;
  localparam int HELD = 4;
  localparam int NEW = 5;
  localparam int LOST = 7;

  logic [1:0]  elevation;
  logic [1:0]  range_index;
  logic [3:0]  misses;
  logic [3:0]  jumps;

  logic               detect;
  logic [5:0]         azimuth;
  logic signed [6:0]  distance;
  logic [5:0]         distance_abs;
  logic               near;
  logic signed [10:0] step;
  logic signed [10:0] step_shifted;
  logic [9:0]         az_smoothed;
  logic [3:0]         jumps_next;
  logic [3:0]         misses_next;
  logic               take_start;

  assign detect = processed & ($signed(score) >= $signed(score_min));
  assign azimuth = point[5:0];

  // azimuth distance to the track
  assign distance = $signed({1'b0, azimuth}) - $signed({1'b0, az_f[9:4]});
  assign distance_abs = distance[6] ? 6'(-distance) : distance[5:0];
  assign near = distance_abs <= jump_dist;

  // smoothing step, arithmetic shift
  assign step = $signed({1'b0, azimuth, 4'b0000}) - $signed({1'b0, az_f});
  assign step_shifted = step >>> smooth_shift;
  assign az_smoothed = 10'($signed({1'b0, az_f}) + step_shifted);

  assign jumps_next = jumps + 4'd1;
  assign misses_next = (misses == 4'd15) ? misses : misses + 4'd1;
  assign take_start = detect & (~valid | (~near & (jumps_next >= jump_hops)));

  assign track_point = {range_index, elevation, az_f[9:4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      az_f <= '0;
      elevation <= '0;
      range_index <= '0;
      misses <= '0;
      jumps <= '0;
      flags <= '0;
    end else if (update) begin
      flags <= '0;
      flags[DETECT] <= detect;
      if (take_start) begin
        valid <= 1'b1;
        az_f <= {azimuth, 4'b0000};
        elevation <= point[7:6];
        range_index <= point[9:8];
        misses <= '0;
        jumps <= '0;
        flags[VALID] <= 1'b1;
        flags[NEW] <= ~valid;
        flags[JUMP] <= valid;
      end else if (detect && near) begin
        az_f <= az_smoothed;
        elevation <= point[7:6];
        range_index <= point[9:8];
        misses <= '0;
        jumps <= '0;
        flags[VALID] <= 1'b1;
      end else if (detect) begin
        jumps <= jumps_next;
        flags[VALID] <= 1'b1;
        flags[HELD] <= 1'b1;
      end else if (valid) begin
        misses <= misses_next;
        jumps <= '0;
        if (misses_next > hold_hops) begin
          valid <= 1'b0;
          flags[LOST] <= 1'b1;
        end else begin
          flags[VALID] <= 1'b1;
          flags[HELD] <= 1'b1;
        end
      end
    end
  end

endmodule
