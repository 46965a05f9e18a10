`timescale 1ns / 1ps

module lane_reset_tb;

  logic         clk = 1'b0;
  logic         clock_on = 1'b1;
  logic         rst_n = 1'b0;
  logic         sample_valid = 1'b0;
  logic         sample_first = 1'b0;
  logic         bin_we;
  logic [1:0]   bin_macro;
  logic [7:0]   bin_address;
  logic         bin_high;
  logic [31:0]  bin_data;
  logic         forward_done;
  logic         finished;
  logic         gcc_we;
  logic [1:0]   gcc_bank;
  logic [7:0]   gcc_address;
  logic         gcc_high;
  logic [15:0]  gcc_data;

  lane #(
    .LANE  (0),
    .LANES (2)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (1'b0),
    .raw_read      (1'b0),
    .raw_macro     (2'd0),
    .raw_load      (1'b0),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_index  (9'd0),
    .sample_select (2'd0),
    .pair_read     (1'b0),
    .pair_phase    (1'b0),
    .pair_position (9'd0),
    .mic_i         (3'd0),
    .mic_j         (3'd0),
    .read_data     (256'd0),
    .bin_we        (bin_we),
    .bin_macro     (bin_macro),
    .bin_address   (bin_address),
    .bin_high      (bin_high),
    .bin_data      (bin_data),
    .forward_done  (forward_done),
    .finished      (finished),
    .gcc_we        (gcc_we),
    .gcc_bank      (gcc_bank),
    .gcc_address   (gcc_address),
    .gcc_high      (gcc_high),
    .gcc_data      (gcc_data)
  );

  // stops low while clock_on is low
  always begin
    #3.2552;
    if (clock_on || clk) begin
      clk = ~clk;
    end
  end

  int failures = 0;
  bit watching = 1'b0;

  always @(posedge clk) begin
    if (watching && (bin_we || gcc_we || forward_done || finished || dut.fft_in_first)) begin
      failures++;
      $display("FAIL: lane active after reset without a start: bin_we %b gcc_we %b forward_done %b finished %b fft in_first %b at %0t",
               bin_we, gcc_we, forward_done, finished, dut.fft_in_first, $time);
    end
  end

  // the first sample of a forward frame, two cycles into the window
  task automatic first_sample();
    @(negedge clk);
    sample_valid = 1'b1;
    sample_first = 1'b1;
    @(negedge clk);
    sample_valid = 1'b0;
    sample_first = 1'b0;
  endtask

  task automatic watch_idle(string phase, int cycles);
    int earlier = failures;
    watching = 1'b1;
    repeat (cycles) @(negedge clk);
    watching = 1'b0;
    if (failures != earlier) begin
      $display("FAIL: %s", phase);
    end
  endtask

  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // reset with the clock running
    first_sample();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    watch_idle("reset with the clock running", 1200);

    // reset between two edges with the clock stopped, as in test mode
    first_sample();
    @(negedge clk);
    clock_on = 1'b0;
    #20;
    if (dut.window_first2 !== 1'b1) begin
      failures++;
      $display("FAIL: the frame start is not in window_first2 when the clock stops");
    end
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    #20;
    clock_on = 1'b1;
    watch_idle("reset with the clock stopped", 1200);

    if (failures == 0) begin
      $display("PASS lane_reset_tb");
    end else begin
      $display("FAIL lane_reset_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
