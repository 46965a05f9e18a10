module sync_bit_q_free (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= 1'b0;
    else
      stage <= d;
  end

  always_ff @(posedge clk) begin
    q <= stage;
  end

endmodule

module ring_miter (
  input logic        ring_clk,
  input logic        rst_n,
  input logic        ring_in,
  input logic        report_unread,
  input logic        core_ready,
  input logic        response_toggle,
  input logic [31:0] response_data
);

  logic        ring_out [2];
  logic        report_ready [2];
  logic        request_toggle [2];
  logic        request_write [2];
  logic [7:0]  request_address [2];
  logic [31:0] request_data [2];

  ring_node u_original (
    .ring_clk (ring_clk), .rst_n (rst_n), .ring_in (ring_in), .ring_out (ring_out[0]),
    .report_ready (report_ready[0]), .report_unread (report_unread), .core_ready (core_ready),
    .request_toggle (request_toggle[0]), .request_write (request_write[0]),
    .request_address (request_address[0]), .request_data (request_data[0]),
    .response_toggle (response_toggle), .response_data (response_data)
  );

  ring_node_mutant u_mutant (
    .ring_clk (ring_clk), .rst_n (rst_n), .ring_in (ring_in), .ring_out (ring_out[1]),
    .report_ready (report_ready[1]), .report_unread (report_unread), .core_ready (core_ready),
    .request_toggle (request_toggle[1]), .request_write (request_write[1]),
    .request_address (request_address[1]), .request_data (request_data[1]),
    .response_toggle (response_toggle), .response_data (response_data)
  );

  // power-on reset in the first step, everything free afterwards
  logic started = 1'b0;

  always @($global_clock)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (!rst_n);
    assert (ring_out[0] == ring_out[1]);
    assert (report_ready[0] == report_ready[1]);
    assert (request_toggle[0] == request_toggle[1]);
    assert (request_write[0] == request_write[1]);
    assert (request_address[0] == request_address[1]);
    assert (request_data[0] == request_data[1]);
  end

endmodule
