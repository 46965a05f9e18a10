`timescale 1ns/1ps

module transform_tb #(
  parameter int LANES = 2
);

  localparam int WATCHDOG = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic xf_start = 1'b0;
  logic xf_done;
  logic snap_we = 1'b0;
  logic [7:0] snap_addr = '0;
  logic [255:0] snap_data = '0;
  logic [3:0] gcc_we;
  logic [31:0] gcc_addr;
  logic [7:0] gcc_half;
  logic [127:0] gcc_data;

  transform #(.LANES(LANES)) dut (
    .clk_if    (clk),
    .clk_lane  ({LANES{clk}}),
    .rst_n     (rst_n),
    .xf_start  (xf_start),
    .xf_done   (xf_done),
    .snap_we   (snap_we),
    .snap_addr (snap_addr),
    .snap_data (snap_data),
    .gcc_we    (gcc_we),
    .gcc_addr  (gcc_addr),
    .gcc_half  (gcc_half),
    .gcc_data  (gcc_data)
  );

  always #3.2552 clk = ~clk;

  logic [255:0] snapshot [256];
  logic [32:0] expected [1024];
  logic [31:0] image [1024];
  int writes [2048];
  int errors = 0;
  int cycle = 0;
  int done_count = 0;
  int deferred = 0;
  bit running = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // raw reads moved by one cycle to make way for a bin write
  always @(posedge clk) begin
    if (rst_n && |dut.u_control.pending) begin
      deferred <= deferred + 1;
    end
  end

  // record every half-word write into an image of the four banks
  always @(posedge clk) begin
    if (rst_n && xf_done) begin
      done_count <= done_count + 1;
    end
    for (int b = 0; b < 4; b++) begin
      if (gcc_we[b]) begin
        automatic int address = 256 * b + int'(gcc_addr[8*b +: 8]);
        if (!running) begin
          errors++;
          $display("bank %0d written outside a transform", b);
        end
        if (gcc_half[2*b +: 2] == 2'b01) begin
          image[address][15:0] = gcc_data[32*b +: 16];
          writes[2*address]++;
        end else if (gcc_half[2*b +: 2] == 2'b10) begin
          image[address][31:16] = gcc_data[32*b + 16 +: 16];
          writes[2*address+1]++;
        end else begin
          errors++;
          $display("bank %0d: half select %b", b, gcc_half[2*b +: 2]);
        end
      end
    end
  end

  task automatic run_case(input string folder);
    int start_cycle;
    int case_errors;
    errors = 0;
    $readmemh({folder, "/snapshot.hex"}, snapshot);
    $readmemh({folder, "/expected.hex"}, expected);
    for (int a = 0; a < 2048; a++) begin
      writes[a] = 0;
    end

    // snapshot into the spectrum store
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      snap_we = 1'b1;
      snap_addr = 8'(a);
      snap_data = snapshot[a];
    end
    @(negedge clk);
    snap_we = 1'b0;
    repeat (3) @(negedge clk);

    xf_start = 1'b1;
    running = 1'b1;
    deferred = 0;
    start_cycle = cycle;
    @(negedge clk);
    xf_start = 1'b0;
    while (done_count == 0 && cycle - start_cycle < WATCHDOG) begin
      @(negedge clk);
    end
    if (done_count == 0) begin
      errors++;
      $display("%s: no xf_done after %0d cycles", folder, WATCHDOG);
    end else begin
      $display("%s: LANES=%0d, xf_start to xf_done %0d cycles, %0d raw reads deferred", folder, LANES,
               cycle - start_cycle - 1, deferred);
    end
    repeat (20) @(negedge clk);
    running = 1'b0;
    if (done_count != 1) begin
      errors++;
      $display("%s: xf_done pulsed %0d times", folder, done_count);
    end
    done_count = 0;

    // compare with the model
    for (int a = 0; a < 1024; a++) begin
      if (expected[a][32]) begin
        if (writes[2*a] != 0 || writes[2*a+1] != 0) begin
          errors++;
          $display("%s: bank %0d word %0d is outside every pair but was written", folder, a / 256, a % 256);
        end
      end else begin
        if (writes[2*a] != 1 || writes[2*a+1] != 1) begin
          errors++;
          if (errors <= 20) begin
            $display("%s: bank %0d word %0d halves written %0d and %0d times", folder, a / 256, a % 256,
                     writes[2*a], writes[2*a+1]);
          end
        end else if (image[a] !== expected[a][31:0]) begin
          errors++;
          if (errors <= 20) begin
            $display("%s: bank %0d word %0d is %08x, expected %08x", folder, a / 256, a % 256, image[a],
                     expected[a][31:0]);
          end
        end
      end
    end
    case_errors = errors;
    $display("%s: %0d mismatches", folder, case_errors);
    if (case_errors != 0) begin
      $display("TRANSFORM FAIL");
      $fatal(1, "%s failed", folder);
    end
  endtask

  // reset in the middle of a transform, the next case starting in the first cycle after release
  task automatic abort_case(input string folder, input int after);
    $readmemh({folder, "/snapshot.hex"}, snapshot);
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      snap_we = 1'b1;
      snap_addr = 8'(a);
      snap_data = snapshot[a];
    end
    @(negedge clk);
    snap_we = 1'b0;
    xf_start = 1'b1;
    running = 1'b1;
    @(negedge clk);
    xf_start = 1'b0;
    repeat (after) @(negedge clk);
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    running = 1'b0;
    if (done_count != 0) begin
      $display("%s: xf_done from a transform that was reset", folder);
      $display("TRANSFORM FAIL");
      $fatal(1, "reset test failed");
    end
    $display("%s: reset %0d cycles after xf_start", folder, after);
  endtask

  initial begin
    string folder;
    int after;
    #1 rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    for (int c = 0; c < 8; c++) begin
      if ($value$plusargs($sformatf("case%0d=%%s", c), folder)) begin
        if ($value$plusargs($sformatf("abort%0d=%%d", c), after)) begin
          abort_case(folder, after);
        end
        run_case(folder);
      end
    end
    $display("TRANSFORM PASS");
    $finish;
  end

endmodule
