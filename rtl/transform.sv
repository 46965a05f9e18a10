module transform #(
  parameter int LANES = 2
) (
  input  logic             clk_if,
  input  logic [LANES-1:0] clk_lane,
  input  logic             rst_n,
  input  logic             xf_start,
  output logic             xf_done,
  input  logic             snap_we,
  input  logic [7:0]       snap_addr,
  input  logic [255:0]     snap_data,
  output logic [3:0]       gcc_we,
  output logic [31:0]      gcc_addr,
  output logic [7:0]       gcc_half,
  output logic [127:0]     gcc_data
);

  logic start;
  logic [LANES-1:0] forward_done;
  logic [LANES-1:0] finished;
  logic [LANES-1:0] bin_we;
  logic [2*LANES-1:0] bin_macro;
  logic [8*LANES-1:0] bin_address;
  logic [LANES-1:0] bin_high;
  logic [32*LANES-1:0] bin_data;
  logic [3:0] read_enable;
  logic [31:0] read_address;
  logic [255:0] read_data;
  logic [LANES-1:0] raw_read;
  logic [2*LANES-1:0] raw_macro;
  logic raw_load;
  logic sample_valid;
  logic sample_first;
  logic [8:0] sample_index;
  logic [1:0] sample_select;
  logic pair_read;
  logic pair_phase;
  logic [8:0] pair_position;
  logic [3*LANES-1:0] mic_i;
  logic [3*LANES-1:0] mic_j;
  logic [LANES-1:0] lane_gcc_we;
  logic [2*LANES-1:0] lane_gcc_bank;
  logic [8*LANES-1:0] lane_gcc_address;
  logic [LANES-1:0] lane_gcc_high;
  logic [16*LANES-1:0] lane_gcc_data;

  transform_control #(.LANES(LANES)) u_control (
    .clk           (clk_if),
    .rst_n         (rst_n),
    .xf_start      (xf_start),
    .xf_done       (xf_done),
    .start         (start),
    .forward_done  (forward_done),
    .finished      (finished),
    .write_enable  (bin_we),
    .write_macro   (bin_macro),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .raw_read      (raw_read),
    .raw_macro     (raw_macro),
    .raw_load      (raw_load),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_index  (sample_index),
    .sample_select (sample_select),
    .pair_read     (pair_read),
    .pair_phase    (pair_phase),
    .pair_position (pair_position),
    .mic_i         (mic_i),
    .mic_j         (mic_j)
  );

  spectrum_store #(.LANES(LANES)) u_store (
    .clk           (clk_if),
    .snap_we       (snap_we),
    .snap_addr     (snap_addr),
    .snap_data     (snap_data),
    .write_enable  (bin_we),
    .write_macro   (bin_macro),
    .write_address (bin_address),
    .write_high    (bin_high),
    .write_data    (bin_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane #(.LANE(l), .LANES(LANES)) u_lane (
      .clk           (clk_lane[l]),
      .rst_n         (rst_n),
      .start         (start),
      .raw_read      (raw_read[l]),
      .raw_macro     (raw_macro[2*l +: 2]),
      .raw_load      (raw_load),
      .sample_valid  (sample_valid),
      .sample_first  (sample_first),
      .sample_index  (sample_index),
      .sample_select (sample_select),
      .pair_read     (pair_read),
      .pair_phase    (pair_phase),
      .pair_position (pair_position),
      .mic_i         (mic_i[3*l +: 3]),
      .mic_j         (mic_j[3*l +: 3]),
      .read_data     (read_data),
      .bin_we        (bin_we[l]),
      .bin_macro     (bin_macro[2*l +: 2]),
      .bin_address   (bin_address[8*l +: 8]),
      .bin_high      (bin_high[l]),
      .bin_data      (bin_data[32*l +: 32]),
      .forward_done  (forward_done[l]),
      .finished      (finished[l]),
      .gcc_we        (lane_gcc_we[l]),
      .gcc_bank      (lane_gcc_bank[2*l +: 2]),
      .gcc_address   (lane_gcc_address[8*l +: 8]),
      .gcc_high      (lane_gcc_high[l]),
      .gcc_data      (lane_gcc_data[16*l +: 16])
    );
  end

  // at most one lane writes a bank in a cycle
  always_comb begin
    gcc_we = '0;
    gcc_addr = '0;
    gcc_half = '0;
    gcc_data = '0;
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_gcc_we[l] && lane_gcc_bank[2*l +: 2] == 2'(b)) begin
          gcc_we[b] = 1'b1;
          gcc_addr[8*b +: 8] = lane_gcc_address[8*l +: 8];
          gcc_half[2*b +: 2] = {lane_gcc_high[l], !lane_gcc_high[l]};
          gcc_data[32*b +: 32] = {2{lane_gcc_data[16*l +: 16]}};
        end
      end
    end
  end

endmodule
