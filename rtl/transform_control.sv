module transform_control #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               xf_start,
  output logic               xf_done,
  output logic               start,
  input  logic [LANES-1:0]   forward_done,
  input  logic [LANES-1:0]   finished,
  input  logic [LANES-1:0]   write_enable,
  input  logic [2*LANES-1:0] write_macro,
  output logic [3:0]         read_enable,
  output logic [31:0]        read_address,
  output logic [LANES-1:0]   raw_read,
  output logic [2*LANES-1:0] raw_macro,
  output logic               raw_load,
  output logic               sample_valid,
  output logic               sample_first,
  output logic [8:0]         sample_index,
  output logic [1:0]         sample_select,
  output logic               pair_read,
  output logic               pair_phase,
  output logic [8:0]         pair_position,
  output logic [3*LANES-1:0] mic_i,
  output logic [3*LANES-1:0] mic_j
);

  localparam int FORWARD_FRAMES = 8 / LANES;
  localparam int PAIRS = 28 / LANES;
  localparam int FORWARD_TICKS = 512 * FORWARD_FRAMES + 8;
  localparam int PAIR_TICKS = 512 * PAIRS;

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    SETTLE,
    PAIR,
    DRAIN
  } state_t;

  state_t state;
  logic [13:0] tick;

  function automatic logic [2:0] forward_mic(input logic upper, input logic [2:0] frame);
    if (LANES == 2) begin
      forward_mic = {upper, frame[0], frame[1]};
    end else begin
      forward_mic = {frame[1:0], frame[2]};
    end
  endfunction

  function automatic logic [5:0] pair_mics(input logic [4:0] pair);
    case (pair)
      5'd0: pair_mics = {3'd0, 3'd1};
      5'd1: pair_mics = {3'd0, 3'd2};
      5'd2: pair_mics = {3'd0, 3'd3};
      5'd3: pair_mics = {3'd0, 3'd4};
      5'd4: pair_mics = {3'd0, 3'd5};
      5'd5: pair_mics = {3'd0, 3'd6};
      5'd6: pair_mics = {3'd0, 3'd7};
      5'd7: pair_mics = {3'd1, 3'd2};
      5'd8: pair_mics = {3'd1, 3'd3};
      5'd9: pair_mics = {3'd1, 3'd4};
      5'd10: pair_mics = {3'd1, 3'd5};
      5'd11: pair_mics = {3'd1, 3'd6};
      5'd12: pair_mics = {3'd1, 3'd7};
      5'd13: pair_mics = {3'd2, 3'd3};
      5'd14: pair_mics = {3'd2, 3'd4};
      5'd15: pair_mics = {3'd2, 3'd5};
      5'd16: pair_mics = {3'd2, 3'd6};
      5'd17: pair_mics = {3'd2, 3'd7};
      5'd18: pair_mics = {3'd3, 3'd4};
      5'd19: pair_mics = {3'd3, 3'd5};
      5'd20: pair_mics = {3'd3, 3'd6};
      5'd21: pair_mics = {3'd3, 3'd7};
      5'd22: pair_mics = {3'd4, 3'd5};
      5'd23: pair_mics = {3'd4, 3'd6};
      5'd24: pair_mics = {3'd4, 3'd7};
      5'd25: pair_mics = {3'd5, 3'd6};
      5'd26: pair_mics = {3'd5, 3'd7};
      default: pair_mics = {3'd6, 3'd7};
    endcase
  endfunction

  // phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      tick <= '0;
      start <= 1'b0;
      xf_done <= 1'b0;
    end else begin
      start <= 1'b0;
      xf_done <= 1'b0;
      tick <= tick + 1'b1;
      case (state)
        IDLE: begin
          tick <= '0;
          if (xf_start) begin
            state <= FORWARD;
            start <= 1'b1;
          end
        end
        FORWARD: begin
          if (tick == 14'(FORWARD_TICKS - 1)) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          tick <= '0;
          if (&forward_done) begin
            state <= PAIR;
          end
        end
        PAIR: begin
          if (tick == 14'(PAIR_TICKS - 1)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (&finished) begin
            state <= IDLE;
            xf_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // raw word q of a frame is wanted at tick 4q+1 and loaded at 4q+7, and sample n is windowed at tick n+8
  logic forward;
  logic [8:0] sample_position;

  assign forward = state == FORWARD;
  assign sample_position = tick[8:0] - 9'd8;

  logic [LANES-1:0] want;
  logic [1:0] want_macro [LANES];
  logic [7:0] want_address [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      want <= '0;
      raw_load <= 1'b0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_index <= '0;
      sample_select <= '0;
      for (int l = 0; l < LANES; l++) begin
        want_macro[l] <= '0;
        want_address[l] <= '0;
      end
    end else begin
      raw_load <= forward && tick[1:0] == 2'd3 && tick >= 14'd7 && tick < 14'(FORWARD_TICKS - 4);
      sample_valid <= forward && tick >= 14'd8;
      sample_first <= forward && tick >= 14'd8 && sample_position == '0;
      sample_index <= sample_position[8] ? -sample_position : sample_position;
      sample_select <= sample_position[1:0];
      for (int l = 0; l < LANES; l++) begin
        logic [2:0] mic;
        mic = forward_mic(1'(l), tick[11:9]);
        want[l] <= forward && tick[1:0] == 2'd1 && tick < 14'(FORWARD_TICKS - 8);
        want_macro[l] <= mic[2:1];
        want_address[l] <= {mic[0], tick[8:2]};
      end
    end
  end

  // a raw read that meets a bin write on its macro goes one cycle later. bin writes come at most every
  // other cycle, so the second try always gets the port.
  logic [LANES-1:0] conflict;
  logic [LANES-1:0] pending;
  logic [1:0] pending_macro [LANES];
  logic [7:0] pending_address [LANES];
  logic [7:0] raw_address [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      conflict[l] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (write_enable[k] && write_macro[2*k +: 2] == want_macro[l]) begin
          conflict[l] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      for (int l = 0; l < LANES; l++) begin
        pending_macro[l] <= '0;
        pending_address[l] <= '0;
      end
    end else begin
      pending <= want & conflict;
      for (int l = 0; l < LANES; l++) begin
        pending_macro[l] <= want_macro[l];
        pending_address[l] <= want_address[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      raw_read[l] = pending[l] | (want[l] & !conflict[l]);
      raw_macro[2*l +: 2] = pending[l] ? pending_macro[l] : want_macro[l];
      raw_address[l] = pending[l] ? pending_address[l] : want_address[l];
    end
  end

  // pair reads, words 0 to 127 and back, even microphones first
  logic [7:0] pair_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_read <= 1'b0;
      pair_phase <= 1'b0;
      pair_position <= '0;
      pair_address <= '0;
      mic_i <= '0;
      mic_j <= '0;
    end else begin
      pair_read <= state == PAIR;
      pair_phase <= tick[0];
      pair_position <= tick[8:0];
      pair_address <= {tick[0], tick[8] ? ~tick[7:1] : tick[7:1]};
      for (int l = 0; l < LANES; l++) begin
        logic [4:0] pair;
        pair = LANES == 2 ? 5'(14 * l) + tick[13:9] : tick[13:9];
        {mic_i[3*l +: 3], mic_j[3*l +: 3]} <= pair_mics(pair);
      end
    end
  end

  // store read port
  always_comb begin
    read_enable = '0;
    read_address = '0;
    if (pair_read) begin
      read_enable = '1;
      read_address = {4{pair_address}};
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int m = 0; m < 4; m++) begin
          if (raw_read[l] && raw_macro[2*l +: 2] == 2'(m)) begin
            read_enable[m] = 1'b1;
            read_address[8*m +: 8] = raw_address[l];
          end
        end
      end
    end
  end

endmodule
