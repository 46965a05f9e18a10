`timescale 1ns/1ps

module fft512_tb;

  localparam int DEPTH = 1 << 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_first = 1'b0;
  logic signed [15:0] in_re = '0;
  logic signed [15:0] in_im = '0;
  logic out_first;
  logic [8:0] out_bin;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;

  logic [34:0] stimulus [DEPTH];
  logic [42:0] expected [DEPTH];
  string folder;
  int errors = 0;
  int compared = 0;
  int firsts = 0;
  int cycle = 0;
  logic [42:0] want;

  fft512 dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_first (out_first),
    .out_bin   (out_bin),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always #3.2552 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/fft/vectors";
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);

    forever begin
      @(negedge clk);
      rst_n = !stimulus[cycle][33];
      in_first = stimulus[cycle][32];
      in_re = stimulus[cycle][31:16];
      in_im = stimulus[cycle][15:0];

      want = expected[cycle];
      if (out_first !== want[41]) begin
        errors++;
        if (errors <= 20) begin
          $display("cycle %0d: out_first %b, expected %b", cycle, out_first, want[41]);
        end
      end
      if (want[41]) begin
        firsts++;
      end
      if (want[42]) begin
        compared++;
        if (out_bin !== want[40:32] || out_re !== want[31:16] || out_im !== want[15:0]) begin
          errors++;
          if (errors <= 20) begin
            $display("cycle %0d: bin %0d (%0d, %0d), expected bin %0d (%0d, %0d)", cycle, out_bin, out_re, out_im,
                     want[40:32], $signed(want[31:16]), $signed(want[15:0]));
          end
        end
      end

      if (stimulus[cycle][34]) begin
        break;
      end
      cycle++;
    end

    $display("%0d cycles, %0d frames, %0d outputs compared, %0d errors", cycle + 1, firsts, compared, errors);
    if (errors != 0 || compared == 0) begin
      $fatal(1, "FFT512 FAIL");
    end
    $display("FFT512 PASS");
    $finish;
  end

endmodule
