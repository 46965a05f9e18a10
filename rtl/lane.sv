module lane #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         raw_read,
  input  logic [1:0]   raw_macro,
  input  logic         raw_load,
  input  logic         sample_valid,
  input  logic         sample_first,
  input  logic [8:0]   sample_index,
  input  logic [1:0]   sample_select,
  input  logic         pair_read,
  input  logic         pair_phase,
  input  logic [8:0]   pair_position,
  input  logic [2:0]   mic_i,
  input  logic [2:0]   mic_j,
  input  logic [255:0] read_data,
  output logic         bin_we,
  output logic [1:0]   bin_macro,
  output logic [7:0]   bin_address,
  output logic         bin_high,
  output logic [31:0]  bin_data,
  output logic         forward_done,
  output logic         finished,
  output logic         gcc_we,
  output logic [1:0]   gcc_bank,
  output logic [7:0]   gcc_address,
  output logic         gcc_high,
  output logic [15:0]  gcc_data
);

  localparam int FORWARD_FRAMES = 8 / LANES;
  localparam int PAIRS = 28 / LANES;
  localparam int FRAMES = FORWARD_FRAMES + PAIRS;

  // raw words: the read lands three cycles after it is issued
  logic [2:0] raw_valid_delay;
  logic [1:0] raw_macro_delay [3];
  logic [63:0] raw_hold;
  logic [63:0] raw_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid_delay <= '0;
      for (int d = 0; d < 3; d++) begin
        raw_macro_delay[d] <= '0;
      end
    end else begin
      raw_valid_delay <= {raw_valid_delay[1:0], raw_read};
      raw_macro_delay[0] <= raw_macro;
      raw_macro_delay[1] <= raw_macro_delay[0];
      raw_macro_delay[2] <= raw_macro_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid_delay[2]) begin
      raw_hold <= read_data[64*raw_macro_delay[2] +: 64];
    end
    if (raw_load) begin
      raw_word <= raw_hold;
    end
  end

  // hann window
  logic signed [11:0] sample;
  logic [14:0] coefficient;
  logic [14:0] coefficient_reg;
  logic signed [26:0] product;
  logic signed [15:0] window_re;
  logic window_valid1;
  logic window_first1;
  logic window_valid2;
  logic window_first2;

  hann_rom u_hann (
    .index       (sample_index),
    .coefficient (coefficient)
  );

  // raw samples are sign-extended 12-bit values
  always_ff @(posedge clk) begin
    sample <= raw_word[16*sample_select +: 12];
    coefficient_reg <= coefficient;
  end

  assign product = sample * $signed({1'b0, coefficient_reg});

  always_ff @(posedge clk) begin
    window_re <= 16'(product >>> 11);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid1 <= 1'b0;
      window_first1 <= 1'b0;
      window_valid2 <= 1'b0;
      window_first2 <= 1'b0;
    end else begin
      window_valid1 <= sample_valid;
      window_first1 <= sample_valid & sample_first;
      window_valid2 <= window_valid1;
      window_first2 <= window_first1;
    end
  end

  // pair reads: data three cycles after issue, bins selected two cycles later
  logic [4:0] pair_valid_delay;
  logic [2:0] pair_phase_delay;
  logic [4:0] pair_odd_delay;
  logic [4:0] pair_second_delay;
  logic [4:0] pair_blank_delay;
  logic [4:0] pair_first_delay;
  logic [2:0] mic_i_delay [3];
  logic [2:0] mic_j_delay [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_delay <= '0;
      pair_phase_delay <= '0;
      pair_odd_delay <= '0;
      pair_second_delay <= '0;
      pair_blank_delay <= '0;
      pair_first_delay <= '0;
      for (int d = 0; d < 3; d++) begin
        mic_i_delay[d] <= '0;
        mic_j_delay[d] <= '0;
      end
    end else begin
      pair_valid_delay <= {pair_valid_delay[3:0], pair_read};
      pair_phase_delay <= {pair_phase_delay[1:0], pair_phase};
      pair_odd_delay <= {pair_odd_delay[3:0], pair_position[0]};
      pair_second_delay <= {pair_second_delay[3:0], pair_position[8]};
      pair_blank_delay <= {pair_blank_delay[3:0], pair_position[7:0] == '0};
      pair_first_delay <= {pair_first_delay[3:0], pair_position == '0};
      mic_i_delay[0] <= mic_i;
      mic_j_delay[0] <= mic_j;
      for (int d = 1; d < 3; d++) begin
        mic_i_delay[d] <= mic_i_delay[d-1];
        mic_j_delay[d] <= mic_j_delay[d-1];
      end
    end
  end

  // capture both microphones of the pair
  logic [63:0] fanout_i;
  logic [63:0] fanout_j;
  logic [63:0] even_i;
  logic [63:0] even_j;
  logic [63:0] word_i;
  logic [63:0] word_j;
  logic [31:0] low_i;
  logic [31:0] low_j;
  logic [31:0] high_i;
  logic [31:0] high_j;
  logic [31:0] saved_i;
  logic [31:0] saved_j;
  logic capture_even;
  logic capture_odd;

  assign fanout_i = read_data[64*mic_i_delay[2][2:1] +: 64];
  assign fanout_j = read_data[64*mic_j_delay[2][2:1] +: 64];
  assign capture_even = pair_valid_delay[2] & !pair_phase_delay[2];
  assign capture_odd = pair_valid_delay[2] & pair_phase_delay[2];
  assign word_i = mic_i_delay[2][0] ? fanout_i : even_i;
  assign word_j = mic_j_delay[2][0] ? fanout_j : even_j;

  always_ff @(posedge clk) begin
    if (capture_even) begin
      even_i <= fanout_i;
      even_j <= fanout_j;
    end
    if (capture_odd) begin
      low_i <= word_i[31:0];
      low_j <= word_j[31:0];
      high_i <= word_i[63:32];
      high_j <= word_j[63:32];
      saved_i <= low_i;
      saved_j <= low_j;
    end
  end

  // bin selection: the descending half takes the low bin one cycle after its word has moved on
  logic [31:0] bin_i;
  logic [31:0] bin_j;
  logic select_first;
  logic select_blank;
  logic select_second;

  always_ff @(posedge clk) begin
    if (pair_odd_delay[4]) begin
      bin_i <= high_i;
      bin_j <= high_j;
    end else if (pair_second_delay[4]) begin
      bin_i <= saved_i;
      bin_j <= saved_j;
    end else begin
      bin_i <= low_i;
      bin_j <= low_j;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_first <= 1'b0;
      select_blank <= 1'b0;
      select_second <= 1'b0;
    end else begin
      select_first <= pair_valid_delay[4] & pair_first_delay[4];
      select_blank <= pair_blank_delay[4];
      select_second <= pair_second_delay[4];
    end
  end

  // cross-spectrum products, split on the bytes of X_j to halve the multiplier depth
  logic signed [15:0] i_re;
  logic signed [15:0] i_im;
  logic signed [7:0] j_re_high;
  logic signed [8:0] j_re_low;
  logic signed [7:0] j_im_high;
  logic signed [8:0] j_im_low;
  logic signed [23:0] re_re_high;
  logic signed [23:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [23:0] im_im_low;
  logic signed [23:0] im_re_high;
  logic signed [23:0] im_re_low;
  logic signed [23:0] re_im_high;
  logic signed [23:0] re_im_low;
  logic [2:0] product_tag;

  assign i_re = bin_i[15:0];
  assign i_im = bin_i[31:16];
  assign j_re_high = bin_j[15:8];
  assign j_re_low = {1'b0, bin_j[7:0]};
  assign j_im_high = bin_j[31:24];
  assign j_im_low = {1'b0, bin_j[23:16]};

  always_ff @(posedge clk) begin
    re_re_high <= i_re * j_re_high;
    re_re_low <= 24'(i_re * j_re_low);
    im_im_high <= i_im * j_im_high;
    im_im_low <= 24'(i_im * j_im_low);
    im_re_high <= i_im * j_re_high;
    im_re_low <= 24'(i_im * j_re_low);
    re_im_high <= i_re * j_im_high;
    re_im_low <= 24'(i_re * j_im_low);
  end

  // cross-spectrum sums
  logic signed [32:0] cross_re;
  logic signed [32:0] cross_im;
  logic [2:0] cross_tag;

  always_ff @(posedge clk) begin
    cross_re <= (33'(re_re_high) <<< 8) + 33'(re_re_low) + (33'(im_im_high) <<< 8) + 33'(im_im_low);
    cross_im <= (33'(im_re_high) <<< 8) + 33'(im_re_low) - (33'(re_im_high) <<< 8) - 33'(re_im_low);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_tag <= '0;
      cross_tag <= '0;
    end else begin
      product_tag <= {select_first, select_blank, select_second};
      cross_tag <= product_tag;
    end
  end

  // unit magnitude
  logic signed [15:0] unit_u;
  logic signed [15:0] unit_v;
  logic [2:0] unit_tag;

  unit_normalizer #(.TAG_BITS(3)) u_normalizer (
    .clk     (clk),
    .rst_n   (rst_n),
    .x       (cross_re),
    .y       (cross_im),
    .tag_in  (cross_tag),
    .u       (unit_u),
    .v       (unit_v),
    .tag_out (unit_tag)
  );

  // inverse input: the mirrored half is conjugated, then the whole sequence
  logic signed [15:0] mirrored_v;
  logic signed [15:0] conjugate_v;
  logic signed [15:0] inverse_re;
  logic signed [15:0] inverse_im;
  logic inverse_first;

  assign mirrored_v = unit_tag[0] ? ((unit_v == -16'sd32768) ? 16'sd32767 : -unit_v) : unit_v;
  assign conjugate_v = (mirrored_v == -16'sd32768) ? 16'sd32767 : -mirrored_v;

  always_ff @(posedge clk) begin
    inverse_re <= unit_tag[1] ? '0 : unit_u;
    inverse_im <= unit_tag[1] ? '0 : conjugate_v;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_first <= 1'b0;
    end else begin
      inverse_first <= unit_tag[2];
    end
  end

  // transform
  logic fft_in_first;
  logic signed [15:0] fft_in_re;
  logic signed [15:0] fft_in_im;
  logic out_first;
  logic [8:0] out_bin;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;

  assign fft_in_first = window_first2 | inverse_first;
  assign fft_in_re = window_valid2 ? window_re : inverse_re;
  assign fft_in_im = window_valid2 ? '0 : inverse_im;

  fft512 u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_first  (fft_in_first),
    .in_re     (fft_in_re),
    .in_im     (fft_in_im),
    .out_first (out_first),
    .out_bin   (out_bin),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  // output frames in the order they were fed
  logic [5:0] frames_out;
  logic [5:0] current_frame;
  logic [8:0] next_position;
  logic running;
  logic output_valid;
  logic output_last;
  logic [5:0] output_frame;
  logic [8:0] output_bin;
  logic signed [15:0] output_re;
  logic signed [15:0] output_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_out <= '0;
      current_frame <= '0;
      next_position <= '0;
      running <= 1'b0;
      output_valid <= 1'b0;
      output_last <= 1'b0;
      output_frame <= '0;
    end else begin
      output_valid <= out_first | running;
      output_last <= !out_first && next_position == 9'd511;
      output_frame <= out_first ? frames_out : current_frame;
      if (start) begin
        frames_out <= '0;
        running <= 1'b0;
      end else if (out_first) begin
        frames_out <= frames_out + 1'b1;
        current_frame <= frames_out;
        next_position <= 9'd1;
        running <= 1'b1;
      end else if (running) begin
        next_position <= next_position + 1'b1;
        running <= next_position != 9'd511;
      end
    end
  end

  always_ff @(posedge clk) begin
    output_bin <= out_bin;
    output_re <= out_re;
    output_im <= out_im;
  end

  // forward bins 0 to 255 go back over the microphone's raw words
  logic forward_frame;
  logic [2:0] output_mic;

  assign forward_frame = output_frame < 6'(FORWARD_FRAMES);

  always_comb begin
    if (LANES == 2) begin
      output_mic = {1'(LANE), output_frame[0], output_frame[1]};
    end else begin
      output_mic = {output_frame[1:0], output_frame[2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_we <= 1'b0;
      forward_done <= 1'b0;
    end else begin
      bin_we <= output_valid && forward_frame && !output_bin[8];
      if (start) begin
        forward_done <= 1'b0;
      end else if (output_valid && output_last && output_frame == 6'(FORWARD_FRAMES - 1)) begin
        forward_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    bin_macro <= output_mic[2:1];
    bin_address <= {output_mic[0], output_bin[7:1]};
    bin_high <= output_bin[0];
    bin_data <= {output_im, output_re};
  end

  // lags -16 to +16
  logic lag_valid;
  logic signed [5:0] lag;
  logic [15:0] lag_value;
  logic [4:0] lag_pair;
  logic [1:0] lag_bank;
  logic [2:0] lag_group;
  logic [4:0] pair_in_half;
  logic [4:0] word_low;
  logic [4:0] word_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
    end else begin
      lag_valid <= output_valid && !forward_frame && (output_bin <= 9'd16 || output_bin >= 9'd496);
    end
  end

  always_ff @(posedge clk) begin
    lag <= output_bin[5:0];
    lag_value <= output_re;
    lag_pair <= 5'(output_frame - 6'(FORWARD_FRAMES));
  end

  always_comb begin
    if (LANES == 2) begin
      pair_in_half = lag_pair;
      lag_bank = {1'(LANE), lag_pair[0]};
    end else begin
      pair_in_half = lag_pair >= 5'd14 ? lag_pair - 5'd14 : lag_pair;
      lag_bank = {lag_pair >= 5'd14, lag_pair[0]};
    end
  end

  assign lag_group = 3'(pair_in_half >> 1);
  assign word_low = 5'(lag + 6'sd16);
  assign word_high = 5'(lag + 6'sd15);

  // two lags can arrive in consecutive cycles, which leaves three half-word writes waiting, so the
  // queue has four entries.
  logic [26:0] queue_entry;
  logic queue_empty;
  logic frames_over;

  gcc_write_queue #(.WIDTH(27), .DEPTH(4)) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_first  (lag_valid && lag != 6'sd16),
    .first       ({lag_bank, lag_group, word_low, 1'b0, lag_value}),
    .push_second (lag_valid && lag != -6'sd16),
    .second      ({lag_bank, lag_group, word_high, 1'b1, lag_value}),
    .out_valid   (gcc_we),
    .out_entry   (queue_entry),
    .empty       (queue_empty)
  );

  assign gcc_bank = queue_entry[26:25];
  assign gcc_address = queue_entry[24:17];
  assign gcc_high = queue_entry[16];
  assign gcc_data = queue_entry[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_over <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (start) begin
        frames_over <= 1'b0;
        finished <= 1'b0;
      end else begin
        if (output_valid && output_last && output_frame == 6'(FRAMES - 1)) begin
          frames_over <= 1'b1;
        end
        finished <= frames_over && !lag_valid && queue_empty;
      end
    end
  end

endmodule
