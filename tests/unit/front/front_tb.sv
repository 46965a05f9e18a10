`timescale 1ns / 1ps

module front_tb;

  localparam int HOP = 160;
  localparam int FRAME = 512;

  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         proc_rst_n = 1'b0;
  logic [95:0]  frame_data;
  logic         frame_toggle = 1'b0;
  logic         process_hops = 1'b1;

  logic         fb_write;
  logic [7:0]   fb_write_address;
  logic [47:0]  fb_mask;
  logic [191:0] fb_write_data;
  logic         fb_read;
  logic [7:0]   fb_read_address;
  logic [191:0] fb_read_data;
  logic         hop_end;
  logic [15:0]  hop_number;
  logic [31:0]  energy_max;
  logic [9:0]   stored;
  logic [6:0]   write_word;
  logic [15:0]  drop_count;
  logic         snap_start;
  logic         snap_busy;
  logic         snap_done;
  logic         snap_we;
  logic [7:0]   snap_addr;
  logic [255:0] snap_data;

  sample_writer u_sample_writer (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .rst_n        (proc_rst_n),
    .frame_data   (frame_data),
    .frame_toggle (frame_toggle),
    .snap_busy    (snap_busy),
    .fb_write     (fb_write),
    .fb_address   (fb_write_address),
    .fb_mask      (fb_mask),
    .fb_data      (fb_write_data),
    .hop_end      (hop_end),
    .hop_number   (hop_number),
    .energy_max   (energy_max),
    .stored       (stored),
    .write_word   (write_word),
    .drop_count   (drop_count)
  );

  frame_buffer u_frame_buffer (
    .clk           (clk),
    .write_enable  (fb_write),
    .write_address (fb_write_address),
    .write_mask    (fb_mask),
    .write_data    (fb_write_data),
    .read_enable   (fb_read),
    .read_address  (fb_read_address),
    .read_data     (fb_read_data)
  );

  snapshot u_snapshot (
    .clk        (clk),
    .rst_n      (proc_rst_n),
    .start      (snap_start),
    .write_word (write_word),
    .stored     (stored),
    .busy       (snap_busy),
    .done       (snap_done),
    .fb_read    (fb_read),
    .fb_address (fb_read_address),
    .fb_data    (fb_read_data),
    .snap_we    (snap_we),
    .snap_addr  (snap_addr),
    .snap_data  (snap_data)
  );

  // the sequencer decides in the cycle of hop_end
  assign snap_start = hop_end & process_hops;

  always #3.2552 clk = ~clk;

  // reference state
  logic [95:0]  history [$];
  logic [95:0]  window [FRAME];
  int           hops_seen = 0;
  int           hops_since_reset = 0;
  int           snap_words = 0;
  int           snapshots = 0;
  int           failures = 0;
  int           drops_before;
  logic         expect_snapshot = 1'b0;

  function automatic logic signed [11:0] mic_sample(logic [95:0] frame, int mic);
    return frame[12 * mic +: 12];
  endfunction

  task automatic fail(string text);
    $display("FAIL: %s at %0t", text, $time);
    failures++;
  endtask

  // a frame crosses two flops after it changes, then is accepted or dropped
  task automatic send_frame(int gap);
    logic [95:0] frame = {$urandom, $urandom, $urandom};
    int drops;
    if ($urandom_range(0, 15) == 0) begin
      frame = {8{12'h800}};
    end
    @(posedge clk);
    #0.5;
    frame_data = frame;
    frame_toggle = ~frame_toggle;
    drops = drop_count;
    repeat (6) @(posedge clk);
    #0.5;
    if (drop_count == 16'(drops)) begin
      history.push_back(frame);
    end
    repeat (gap - 7) @(posedge clk);
  endtask

  // hop end: energies and the expected snapshot
  always @(posedge clk) begin
    if (core_rst_n && hop_end) begin
      int count;
      logic [31:0] energy [8];
      logic [31:0] largest;
      hops_seen++;
      hops_since_reset++;
      count = HOP * hops_since_reset;
      if (history.size() < count) begin
        fail($sformatf("hop end after %0d frames, %0d expected", history.size(), count));
      end
      for (int m = 0; m < 8; m++) begin
        energy[m] = 0;
        for (int f = count - HOP; f < count; f++) begin
          energy[m] += 32'(int'(mic_sample(history[f], m)) * int'(mic_sample(history[f], m)));
        end
      end
      largest = energy[0];
      for (int m = 1; m < 8; m++) begin
        largest = energy[m] > largest ? energy[m] : largest;
      end
      if (energy_max !== largest) begin
        fail($sformatf("hop %0d energy %0d, expected %0d", hops_since_reset, energy_max, largest));
      end
      if (hop_number !== 16'(hops_since_reset)) begin
        fail($sformatf("hop number %0d, expected %0d", hop_number, hops_since_reset));
      end
      if (stored !== 10'(count < FRAME ? count : FRAME)) begin
        fail($sformatf("stored %0d after %0d frames", stored, count));
      end
      for (int n = 0; n < FRAME; n++) begin
        window[n] = count - FRAME + n < 0 ? 96'd0 : history[count - FRAME + n];
      end
      if (snap_start) begin
        if (expect_snapshot) begin
          fail("snapshot started before the previous one ended");
        end
        expect_snapshot = 1'b1;
        snap_words = 0;
      end
    end
  end

  // snapshot words against the window
  always @(posedge clk) begin
    if (core_rst_n && snap_we) begin
      logic [255:0] want;
      for (int m = 0; m < 4; m++) begin
        for (int t = 0; t < 4; t++) begin
          want[64 * m + 16 * t +: 16] = 16'(mic_sample(window[4 * snap_addr[6:0] + t], 2 * m + snap_addr[7]));
        end
      end
      if (!expect_snapshot) begin
        fail("snapshot write without a snapshot");
      end
      if (snap_addr !== 8'(snap_words)) begin
        fail($sformatf("snapshot address %0d, expected %0d", snap_addr, snap_words));
      end
      if (snap_data !== want) begin
        fail($sformatf("snapshot word %0d: %h, expected %h", snap_addr, snap_data, want));
      end
      snap_words++;
    end
    if (core_rst_n && snap_done) begin
      if (snap_words != 256) begin
        fail($sformatf("snapshot of %0d words", snap_words));
      end
      expect_snapshot = 1'b0;
      snapshots++;
    end
  end

  task automatic send_hop(int gap);
    for (int f = 0; f < HOP; f++) begin
      send_frame(gap + $urandom_range(0, 2));
    end
  endtask

  task automatic check_drops(int expected, string what);
    if (drop_count != 16'(expected)) begin
      fail($sformatf("%s: %0d frames dropped, %0d expected", what, drop_count, expected));
    end
  endtask

  initial begin
    frame_data = '0;
    repeat (5) @(posedge clk);
    #0.5;
    core_rst_n = 1'b1;
    @(posedge clk);
    #0.5;
    proc_rst_n = 1'b1;

    // sustained rate from reset, through the wrap of the frame buffer
    send_hop(256);
    send_hop(256);
    process_hops = 1'b0;
    send_hop(256);
    process_hops = 1'b1;
    send_hop(256);
    repeat (300) @(posedge clk);
    check_drops(0, "sustained");
    if (snapshots != 3) begin
      fail($sformatf("%0d snapshots, 3 expected", snapshots));
    end

    // soft reset in mid-hop, a frame in the first cycle after release
    for (int f = 0; f < 50; f++) begin
      send_frame(256);
    end
    proc_rst_n = 1'b0;
    for (int f = 0; f < 3; f++) begin
      send_frame(256);
    end
    @(posedge clk);
    #0.5;
    frame_data = {$urandom, $urandom, $urandom};
    frame_toggle = ~frame_toggle;
    repeat (2) @(posedge clk);
    #0.5;
    proc_rst_n = 1'b1;
    history.delete();
    hops_since_reset = 0;
    history.push_back(frame_data);
    repeat (253) @(posedge clk);
    check_drops(3, "soft reset");
    for (int f = 1; f < HOP; f++) begin
      send_frame(256);
    end
    send_frame(256);

    // frames faster than the snapshot at the end of a hop: one is held, the next dropped
    drops_before = drop_count;
    for (int f = 0; f < HOP - 3; f++) begin
      send_frame(256);
    end
    for (int f = 0; f < 6; f++) begin
      send_frame(100);
    end
    check_drops(drops_before + 1, "fast frames");
    for (int f = 0; f < HOP - 3; f++) begin
      send_frame(256);
    end

    // core reset in mid-traffic
    for (int f = 0; f < 30; f++) begin
      send_frame(256);
    end
    core_rst_n = 1'b0;
    proc_rst_n = 1'b0;
    frame_toggle = 1'b0;
    history.delete();
    hops_since_reset = 0;
    repeat (300) @(posedge clk);
    #0.5;
    core_rst_n = 1'b1;
    @(posedge clk);
    #0.5;
    proc_rst_n = 1'b1;
    send_hop(256);
    check_drops(0, "core reset");
    repeat (300) @(posedge clk);

    if (hops_seen != 8 || snapshots != 7) begin
      fail($sformatf("%0d hops and %0d snapshots, 8 and 7 expected", hops_seen, snapshots));
    end
    if (failures == 0) begin
      $display("PASS front_tb");
    end else begin
      $display("FAIL front_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
