`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int EXTRA_BITS = 96;

  logic core_clk = 1'b0;
  logic tdm_bclk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic tdm_data = 1'b0;
  logic tdm_fsync = 1'b0;
  logic ring_in = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = 8'd0;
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

  int length [CHAINS];
  bit inverted [CHAINS];
  string domain [CHAINS];
  int errors = 0;

  // a bit of each chain's own pattern
  function automatic logic pattern(input int chain, input int index);
    logic [31:0] value;
    value = 32'(index) * 32'h9E3779B1 ^ 32'(chain + 1) * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[0];
  endfunction

  function automatic bit in_domain(input int chain, input string clocks);
    return clocks == "all" || clocks == domain[chain];
  endfunction

  // shifts every chain of the named clocks, or all of them, and checks each one's pattern at its
  // scan_out once it has passed the whole chain
  task automatic shift(input string clocks, input int seed);
    int longest;
    int checked [CHAINS];
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      if (in_domain(c, clocks) && length[c] > longest)
        longest = length[c];
    end
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern(c + seed, 0);

    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      #(SHIFT_PERIOD / 2.0);
      if (clocks == "all" || clocks == "core_clk")
        core_clk = 1'b1;
      if (clocks == "all" || clocks == "tdm_bclk")
        tdm_bclk = 1'b1;
      if (clocks == "all" || clocks == "ring_clk")
        ring_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b0;
      tdm_bclk = 1'b0;
      ring_clk = 1'b0;

      // after this edge the last flip-flop holds the bit that entered length - 1 edges before
      for (int c = 0; c < CHAINS; c++) begin
        int entered;
        entered = cycle - length[c] + 1;
        if (in_domain(c, clocks) && entered >= 0 && entered < EXTRA_BITS) begin
          checked[c]++;
          if (scan_out[c] !== (pattern(c + seed, entered) ^ inverted[c])) begin
            errors++;
            if (errors <= 20)
              $error("chain %0d, %s shift: bit %0d out is %b, expected %b", c, clocks, entered, scan_out[c],
                     pattern(c + seed, entered) ^ inverted[c]);
          end
        end
        scan_in[c] = pattern(c + seed, cycle + 1);
      end
    end

    for (int c = 0; c < CHAINS; c++)
      if (in_domain(c, clocks))
        $display("chain %0d (%s), %s shift: %0d flip-flops, %0d bits checked", c, domain[c], clocks, length[c],
                 checked[c]);
  endtask

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $error("no length for chain %0d", c);
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", c), inverted[c]))
        inverted[c] = 1'b0;
      domain[c] = c < 6 ? "core_clk" : c == 6 ? "tdm_bclk" : "ring_clk";
    end

    // all clocks together, as the tester shifts, then each clock alone, which breaks any chain that
    // holds a flip-flop of another domain
    shift("all", 0);
    shift("core_clk", 11);
    shift("tdm_bclk", 23);
    shift("ring_clk", 37);

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL, %0d wrong bits", errors);
    $finish;
  end

endmodule
