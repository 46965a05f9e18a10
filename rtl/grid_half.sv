module grid_half #(
  parameter int HALF = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] delays,
  output logic [1:0]  read_enable,
  output logic [15:0] read_address,
  input  logic [63:0] read_data,
  output logic        sum_valid,
  output logic [23:0] sum
);

  function automatic logic [5:0] pair_microphones(input logic [4:0] pair);
    case (pair)
      5'd0:    pair_microphones = {3'd0, 3'd1};
      5'd1:    pair_microphones = {3'd0, 3'd2};
      5'd2:    pair_microphones = {3'd0, 3'd3};
      5'd3:    pair_microphones = {3'd0, 3'd4};
      5'd4:    pair_microphones = {3'd0, 3'd5};
      5'd5:    pair_microphones = {3'd0, 3'd6};
      5'd6:    pair_microphones = {3'd0, 3'd7};
      5'd7:    pair_microphones = {3'd1, 3'd2};
      5'd8:    pair_microphones = {3'd1, 3'd3};
      5'd9:    pair_microphones = {3'd1, 3'd4};
      5'd10:   pair_microphones = {3'd1, 3'd5};
      5'd11:   pair_microphones = {3'd1, 3'd6};
      5'd12:   pair_microphones = {3'd1, 3'd7};
      5'd13:   pair_microphones = {3'd2, 3'd3};
      5'd14:   pair_microphones = {3'd2, 3'd4};
      5'd15:   pair_microphones = {3'd2, 3'd5};
      5'd16:   pair_microphones = {3'd2, 3'd6};
      5'd17:   pair_microphones = {3'd2, 3'd7};
      5'd18:   pair_microphones = {3'd3, 3'd4};
      5'd19:   pair_microphones = {3'd3, 3'd5};
      5'd20:   pair_microphones = {3'd3, 3'd6};
      5'd21:   pair_microphones = {3'd3, 3'd7};
      5'd22:   pair_microphones = {3'd4, 3'd5};
      5'd23:   pair_microphones = {3'd4, 3'd6};
      5'd24:   pair_microphones = {3'd4, 3'd7};
      5'd25:   pair_microphones = {3'd5, 3'd6};
      5'd26:   pair_microphones = {3'd5, 3'd7};
      default: pair_microphones = {3'd6, 3'd7};
    endcase
  endfunction

  logic        active;
  logic [2:0]  step;

  logic        valid_1;
  logic        first_1;
  logic        last_1;
  logic [2:0]  step_1;
  logic [8:0]  lag_1 [2];

  logic        valid_2;
  logic        first_2;
  logic        last_2;
  logic [3:0]  fraction_2 [2];

  logic        valid_3;
  logic        first_3;
  logic        last_3;
  logic [3:0]  fraction_3 [2];

  logic        valid_4;
  logic        first_4;
  logic        last_4;
  logic [3:0]  fraction_4 [2];

  logic        valid_5;
  logic        first_5;
  logic        last_5;
  logic [3:0]  fraction_5 [2];
  logic signed [15:0] lower_5 [2];
  logic signed [16:0] difference_5 [2];

  logic        valid_6;
  logic        first_6;
  logic        last_6;
  logic signed [15:0] lower_6 [2];
  logic signed [20:0] product_6 [2];

  logic        valid_7;
  logic        first_7;
  logic        last_7;
  logic signed [17:0] value_7 [2];

  logic        last_8;
  logic signed [23:0] total_8 [2];

  // step through the seven pairs of each bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= '0;
    end else if (active) begin
      active <= step != 3'd6;
      step <= step + 3'd1;
    end
  end

  // flags along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
      step_1 <= '0;
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      last_3 <= 1'b0;
      valid_4 <= 1'b0;
      first_4 <= 1'b0;
      last_4 <= 1'b0;
      valid_5 <= 1'b0;
      first_5 <= 1'b0;
      last_5 <= 1'b0;
      valid_6 <= 1'b0;
      first_6 <= 1'b0;
      last_6 <= 1'b0;
      valid_7 <= 1'b0;
      first_7 <= 1'b0;
      last_7 <= 1'b0;
      last_8 <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      valid_1 <= active;
      first_1 <= active & (step == 3'd0);
      last_1 <= active & (step == 3'd6);
      step_1 <= step;
      valid_2 <= valid_1;
      first_2 <= first_1;
      last_2 <= last_1;
      valid_3 <= valid_2;
      first_3 <= first_2;
      last_3 <= last_2;
      valid_4 <= valid_3;
      first_4 <= first_3;
      last_4 <= last_3;
      valid_5 <= valid_4;
      first_5 <= first_4;
      last_5 <= last_4;
      valid_6 <= valid_5;
      first_6 <= first_5;
      last_6 <= last_5;
      valid_7 <= valid_6;
      first_7 <= first_6;
      last_7 <= last_6;
      last_8 <= last_7;
      sum_valid <= last_8;
    end
  end

  assign read_enable = {valid_2, valid_2};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [4:0] pair;
    logic [5:0] microphones;
    logic [7:0] delay_first;
    logic [7:0] delay_second;
    logic signed [8:0] lag;
    logic signed [8:0] lag_saturated;
    logic [4:0] word_index;
    logic signed [15:0] lower;
    logic signed [15:0] upper;

    // pair lag in eighths
    assign pair = 5'(14 * HALF + bank) + {1'b0, step, 1'b0};
    assign microphones = pair_microphones(pair);
    assign delay_first = delays[8*microphones[5:3] +: 8];
    assign delay_second = delays[8*microphones[2:0] +: 8];

    always_ff @(posedge clk) begin
      lag_1[bank] <= {1'b0, delay_first} - {1'b0, delay_second};
    end

    // saturate to +-16 samples and split into word and fraction
    assign lag = lag_1[bank];
    assign lag_saturated = (lag > 9'sd128) ? 9'sd128 : (lag < -9'sd128) ? -9'sd128 : lag;
    assign word_index = (lag_saturated == 9'sd128) ? 5'd31 : {~lag_saturated[7], lag_saturated[6:3]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_address[8*bank +: 8] <= '0;
      end else begin
        read_address[8*bank +: 8] <= {step_1, word_index};
      end
    end

    always_ff @(posedge clk) begin
      fraction_2[bank] <= (lag_saturated == 9'sd128) ? 4'd8 : {1'b0, lag_saturated[2:0]};
      fraction_3[bank] <= fraction_2[bank];
      fraction_4[bank] <= fraction_3[bank];
    end

    // interpolate between the two lags of the word
    assign lower = read_data[32*bank +: 16];
    assign upper = read_data[32*bank+16 +: 16];

    always_ff @(posedge clk) begin
      lower_5[bank] <= lower;
      difference_5[bank] <= 17'(upper) - 17'(lower);
      fraction_5[bank] <= fraction_4[bank];
    end

    always_ff @(posedge clk) begin
      lower_6[bank] <= lower_5[bank];
      product_6[bank] <= difference_5[bank] * $signed({1'b0, fraction_5[bank]});
    end

    always_ff @(posedge clk) begin
      value_7[bank] <= 18'(lower_6[bank]) + 18'(product_6[bank] >>> 3);
    end

    // one accumulate a cycle
    always_ff @(posedge clk) begin
      if (valid_7) begin
        total_8[bank] <= (first_7 ? 24'sd0 : total_8[bank]) + 24'(value_7[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_8) begin
      sum <= total_8[0] + total_8[1];
    end
  end

endmodule
