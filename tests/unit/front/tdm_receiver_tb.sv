module tdm_receiver_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        data = 1'b0;
  logic        fsync = 1'b0;
  logic [95:0] frame_data;
  logic        frame_toggle;
  logic [7:0]  sync_errors_gray;

  logic [95:0] expected [$];
  logic        toggle_seen = 1'b0;
  int          frames_seen = 0;
  int          errors_expected = 0;
  int          failures = 0;
  logic [7:0]  gray_seen = 8'd0;
  logic [95:0] want;

  tdm_receiver dut (
    .tdm_bclk         (clk),
    .rst_n            (rst_n),
    .tdm_data         (data),
    .tdm_fsync        (fsync),
    .frame_data       (frame_data),
    .frame_toggle     (frame_toggle),
    .sync_errors_gray (sync_errors_gray)
  );

  always #5 clk = ~clk;

  function automatic logic [7:0] gray(int count);
    logic [7:0] value = 8'(count > 255 ? 255 : count);
    return value ^ (value >> 1);
  endfunction

  // one bit, driven after the falling edge
  task automatic send_bit(logic bit_value, logic sync);
    @(negedge clk);
    data = bit_value;
    fsync = sync;
  endtask

  // bits from..to-1 of a frame; bit 0 carries the frame sync
  task automatic send_bits(logic [95:0] samples, int from, int to);
    for (int position = from; position < to; position++) begin
      int slot = position / 32;
      int index = position % 32;
      logic bit_value = index < 12 ? samples[12 * slot + 11 - index] : 1'($urandom);
      send_bit(bit_value, position == 0);
    end
  endtask

  task automatic send_frame(logic [95:0] samples);
    expected.push_back(samples);
    send_bits(samples, 0, 256);
  endtask

  function automatic logic [95:0] random_frame();
    return {$urandom, $urandom, $urandom};
  endfunction

  // frame checker, and gray steps of one bit
  always @(posedge clk) begin
    #1;
    if (rst_n && frame_toggle !== toggle_seen) begin
      toggle_seen = frame_toggle;
      frames_seen++;
      if (expected.size() == 0) begin
        $display("FAIL: frame %0d not expected, data %h", frames_seen, frame_data);
        failures++;
      end else begin
        want = expected.pop_front();
        if (frame_data !== want) begin
          $display("FAIL: frame %0d data %h, expected %h", frames_seen, frame_data, want);
          failures++;
        end
      end
    end
    if (rst_n && $countones(sync_errors_gray ^ gray_seen) > 1) begin
      $display("FAIL: gray count jumped from %h to %h", gray_seen, sync_errors_gray);
      failures++;
    end
    gray_seen = sync_errors_gray;
  end

  // checked as the last bit is sampled, so that no idle bit passes
  task automatic expect_frames(int count, string what);
    @(posedge clk);
    #2;
    if (frames_seen != count || expected.size() != 0) begin
      $display("FAIL: %s: %0d frames seen, %0d expected, %0d outstanding", what, frames_seen, count, expected.size());
      failures++;
    end
    if (sync_errors_gray !== gray(errors_expected)) begin
      $display("FAIL: %s: sync errors %h, expected %h", what, sync_errors_gray, gray(errors_expected));
      failures++;
    end
    expected.delete();
  endtask

  initial begin
    logic [95:0] samples;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // idle bits before lock are ignored
    repeat (37) send_bit(1'($urandom), 1'b0);
    for (int f = 0; f < 4; f++) begin
      send_frame(random_frame());
    end
    send_frame({8{12'h800}});
    send_frame({8{12'h7FF}});
    expect_frames(6, "lock");

    // early sync: the partial frame is lost and that bit starts a new frame
    send_bits(random_frame(), 0, 100);
    errors_expected++;
    send_frame(random_frame());
    expect_frames(7, "early sync");

    // missing sync: bits are ignored until the next sync
    errors_expected++;
    send_bits(random_frame(), 1, 256);
    send_bits(random_frame(), 1, 77);
    expect_frames(7, "missing sync");
    send_frame(random_frame());
    send_frame(random_frame());
    expect_frames(9, "after missing sync");

    // saturating count, an early sync every five bits
    for (int n = 0; n < 300; n++) begin
      send_bits(random_frame(), 0, 5);
      errors_expected++;
    end
    send_frame(random_frame());
    expect_frames(10, "saturation");

    // reset in mid-frame: the frame is lost, the count restarts, lock is needed again
    send_bits(random_frame(), 0, 120);
    rst_n = 1'b0;
    errors_expected = 0;
    send_bits(random_frame(), 120, 256);
    toggle_seen = 1'b0;
    rst_n = 1'b1;
    send_bits(random_frame(), 1, 30);
    send_frame(random_frame());
    expect_frames(11, "after reset");

    if (failures == 0) begin
      $display("PASS tdm_receiver_tb");
    end else begin
      $display("FAIL tdm_receiver_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
