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
  input logic        release_step,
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

  // reset held until the first edge of a free input, which can come in the second step,
  // and everything free afterwards
  logic started = 1'b0;

  always_ff @(posedge release_step)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  always_comb begin
    assert (ring_out[0] == ring_out[1]);
    assert (report_ready[0] == report_ready[1]);
    assert (request_toggle[0] == request_toggle[1]);
    assert (request_write[0] == request_write[1]);
    assert (request_address[0] == request_address[1]);
    assert (request_data[0] == request_data[1]);

    // induction strengthening: the copies differ only in the core-ready flag, and only
    // while no reader of it is active
    assert (u_original.u_core_ready_sync.stage == u_mutant.u_core_ready_sync.stage);
    assert (u_original.u_unread_sync.stage == u_mutant.u_unread_sync.stage);
    assert (u_original.unread_sync == u_mutant.unread_sync);
    assert (u_original.u_response_sync.stage == u_mutant.u_response_sync.stage);
    assert (u_original.response_sync == u_mutant.response_sync);
    assert (u_original.armed == u_mutant.armed);
    assert (u_original.quiet_count == u_mutant.quiet_count);
    assert (u_original.in_frame == u_mutant.in_frame);
    assert (u_original.bit_count == u_mutant.bit_count);
    assert (u_original.frame_write == u_mutant.frame_write);
    assert (u_original.address_shift == u_mutant.address_shift);
    assert (u_original.data_shift == u_mutant.data_shift);
    assert (u_original.toggle_due == u_mutant.toggle_due);
    assert (u_original.response_seen == u_mutant.response_seen);
    assert (u_original.answer_taken == u_mutant.answer_taken);
    assert (u_original.waiting == u_mutant.waiting);
    assert (u_original.write_watch == u_mutant.write_watch);
    assert (u_original.ring_drops == u_mutant.ring_drops);
    if (u_original.core_ready_sync != u_mutant.core_ready_sync)
      assert (!u_original.in_frame && !u_original.waiting && u_original.write_watch == 4'd0);
  end

endmodule
