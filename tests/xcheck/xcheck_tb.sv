`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 6.5104;
  localparam real TDM_PERIOD = 7.1;
  localparam real RING_PERIOD = 7.7;
  localparam logic [31:0] CHIP_ID = 32'h41525031;

  // every input starts unknown
  logic core_clk;
  logic tdm_bclk;
  logic ring_clk;
  logic rst_n;
  logic tdm_data;
  logic tdm_fsync;
  logic ring_in;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire ring_out;
  wire report_ready;
  wire [7:0] scan_out;

  arnprior dut (
    .core_clk     (core_clk),
    .tdm_bclk     (tdm_bclk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .tdm_data     (tdm_data),
    .tdm_fsync    (tdm_fsync),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .report_ready (report_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int errors = 0;
  bit watching = 1'b0;
  string phase = "power-up";

  // clocks at unrelated phases once the inputs are driven
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(0.41 * TDM_PERIOD);
    forever begin
      tdm_bclk = 1'b1;
      #(TDM_PERIOD / 2.0);
      tdm_bclk = 1'b0;
      #(TDM_PERIOD / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(0.73 * RING_PERIOD);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // control outputs, sampled twice a core cycle
  initial begin
    wait (watching);
    forever begin
      #(CORE_PERIOD / 2.0);
      if ($isunknown({ring_out, report_ready, scan_out})) begin
        errors++;
        if (errors <= 10)
          $error("%s at %0.1f ns: ring_out %b, report_ready %b, scan_out %b", phase, $realtime, ring_out,
                 report_ready, scan_out);
      end
    end
  end

  // ring frames sent on the falling edge, with the returned bits collected one cycle later
  logic [31:0] read_data;

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [63:0] frame;
    frame = {1'b1, 1'b0, address, 22'd0, 32'd0};
    for (int i = 0; i < 64; i++) begin
      @(negedge ring_clk);
      ring_in = frame[63 - i];
      if (i >= 33)
        data = {data[30:0], ring_out};
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    data = {data[30:0], ring_out};
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input string name);
    ring_read(address, read_data);
    if (read_data !== expected) begin
      errors++;
      $error("%s reads 0x%08h, expected 0x%08h", name, read_data, expected);
    end
  endtask

  // one tdm frame of small samples, frame sync on bit 0
  task automatic tdm_frame(input int index);
    for (int b = 0; b < 256; b++) begin
      @(negedge tdm_bclk);
      tdm_fsync = b == 0;
      tdm_data = b % 32 < 12 ? ((index + b) % 3 == 0) : 1'b0;
    end
  endtask

  initial begin
    #(2.0 * CORE_PERIOD);

    // reset asserted from the unknown state
    rst_n = 1'b0;
    tdm_data = 1'b0;
    tdm_fsync = 1'b0;
    ring_in = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    core_clk = 1'b0;
    tdm_bclk = 1'b0;
    ring_clk = 1'b0;
    #(1.0);
    phase = "reset";
    watching = 1'b1;
    clocks_on = 1'b1;
    repeat (8) @(posedge ring_clk);
    repeat (8) @(posedge tdm_bclk);
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    phase = "after release";

    // traffic after release: idle ring, tdm frames, then register reads
    fork
      for (int f = 0; f < 3; f++)
        tdm_frame(f);
      begin
        repeat (100) @(negedge ring_clk);
        check_read(8'h00, CHIP_ID, "ID");
        check_read(8'h08, 32'd0, "STATUS");
        check_read(8'h10, 32'd0, "REPORT0_W0");
        check_read(8'h0D, 32'd0, "RING_DROPS");
      end
    join
    repeat (100) @(posedge core_clk);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL, %0d unknown or wrong samples", errors);
    $finish;
  end

endmodule
