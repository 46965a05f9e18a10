`timescale 1ns/1ps

module normalizer_tb;

  localparam int COUNT = 20000;

  logic clk = 1'b0;
  logic signed [32:0] x = '0;
  logic signed [32:0] y = '0;
  logic [15:0] tag_in = '0;
  logic signed [15:0] u;
  logic signed [15:0] v;
  logic [15:0] tag_out;
  logic [103:0] vectors [COUNT];
  logic [31:0] expected [65536];
  int errors = 0;
  int checked = 0;
  bit armed = 1'b0;

  unit_normalizer #(.TAG_BITS(16)) dut (
    .clk     (clk),
    .rst_n   (1'b1),
    .x       (x),
    .y       (y),
    .tag_in  (tag_in),
    .u       (u),
    .v       (v),
    .tag_out (tag_out)
  );

  always #3.2552 clk = ~clk;

  // the tag carries the vector number, so the check needs no latency figure
  always @(posedge clk) begin
    if (armed && tag_out != 16'hFFFF && tag_out < 16'(COUNT)) begin
      checked++;
      if ({u, v} !== expected[tag_out]) begin
        errors++;
        if (errors <= 10) begin
          $display("vector %0d: %04x %04x, expected %08x", tag_out, u, v, expected[tag_out]);
        end
      end
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/lane/unit/normalizer";
    end
    $readmemh({folder, "/normalizer.hex"}, vectors);
    for (int n = 0; n < COUNT; n++) begin
      expected[n] = vectors[n][31:0];
    end
    tag_in = 16'hFFFF;
    repeat (20) @(negedge clk);
    armed = 1'b1;
    for (int n = 0; n < COUNT; n++) begin
      x = vectors[n][100:68];
      y = vectors[n][64:32];
      tag_in = 16'(n);
      @(negedge clk);
    end
    tag_in = 16'hFFFF;
    repeat (20) @(negedge clk);
    $display("normalizer: %0d vectors checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked != COUNT) begin
      $display("NORMALIZER FAIL");
      $fatal(1, "normalizer failed");
    end
    $display("NORMALIZER PASS");
    $finish;
  end

endmodule
