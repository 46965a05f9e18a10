`timescale 1ns / 1ps

module sram_tb;

  logic        clk = 1'b0;
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = 8'd0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  logic        rd_en = 1'b0;
  logic [7:0]  rd_addr = 8'd0;
  logic [63:0] rdata_64;
  logic [47:0] rdata_48;
  logic [31:0] rdata_32;
  logic [31:0] rdata_2p;

  sram_1p_256x64 u_64 (
    .clk (clk), .en (en), .we (we), .addr (addr), .wdata (wdata), .wmask (wmask), .rdata (rdata_64)
  );

  sram_1p_256x48 u_48 (
    .clk (clk), .en (en), .we (we), .addr (addr), .wdata (wdata[47:0]), .wmask (wmask[47:0]), .rdata (rdata_48)
  );

  sram_1p_256x32 u_32 (
    .clk (clk), .en (en), .we (we), .addr (addr), .wdata (wdata[31:0]), .wmask (wmask[31:0]), .rdata (rdata_32)
  );

  // write port shares the single-port stimulus, read port has its own
  sram_2p_256x32 u_2p (
    .clk (clk), .wr_en (en & we), .wr_addr (addr), .wr_data (wdata[31:0]),
    .rd_en (rd_en), .rd_addr (rd_addr), .rdata (rdata_2p)
  );

  always #3.2552 clk = ~clk;

  // reference: read data two cycles after the read, held on writes and idle cycles
  logic [63:0] memory [256];
  logic [63:0] memory_2p [256];
  logic [63:0] read_1p = '0;
  logic [63:0] want_1p = '0;
  logic [31:0] read_2p = '0;
  logic [31:0] want_2p = '0;

  always @(posedge clk) begin
    if (en && we) begin
      memory[addr] <= (memory[addr] & ~wmask) | (wdata & wmask);
      memory_2p[addr] <= wdata;
    end else if (en) begin
      read_1p <= memory[addr];
    end
    if (rd_en) begin
      read_2p <= memory_2p[rd_addr][31:0];
    end
    want_1p <= read_1p;
    want_2p <= read_2p;
  end

  int failures = 0;
  int checks = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checks++;
      if (rdata_64 !== want_1p) begin
        failures++;
        $display("FAIL: 256x64 rdata %h, expected %h at %0t", rdata_64, want_1p, $time);
      end
      if (rdata_48 !== want_1p[47:0]) begin
        failures++;
        $display("FAIL: 256x48 rdata %h, expected %h at %0t", rdata_48, want_1p[47:0], $time);
      end
      if (rdata_32 !== want_1p[31:0]) begin
        failures++;
        $display("FAIL: 256x32 rdata %h, expected %h at %0t", rdata_32, want_1p[31:0], $time);
      end
      if (rdata_2p !== want_2p) begin
        failures++;
        $display("FAIL: 2P 256x32 rdata %h, expected %h at %0t", rdata_2p, want_2p, $time);
      end
    end
  end

  task automatic drive(logic enable, logic write, logic [7:0] address, logic [63:0] data, logic [63:0] mask);
    @(negedge clk);
    en = enable;
    we = write;
    addr = address;
    wdata = data;
    wmask = mask;
  endtask

  initial begin
    logic [7:0] read_address;

    // fill every word
    for (int a = 0; a < 256; a++) begin
      drive(1'b1, 1'b1, 8'(a), {$urandom, $urandom}, '1);
    end
    drive(1'b1, 1'b0, 8'd0, '0, '0);
    rd_en = 1'b1;
    drive(1'b0, 1'b0, 8'd0, '0, '0);
    rd_en = 1'b0;
    repeat (3) drive(1'b0, 1'b0, 8'd0, '0, '0);
    checking = 1'b1;

    // a read, then writes and idle cycles that must leave it in rdata
    drive(1'b1, 1'b0, 8'd17, '0, '0);
    drive(1'b1, 1'b1, 8'd17, {$urandom, $urandom}, '1);
    drive(1'b1, 1'b1, 8'd200, {$urandom, $urandom}, {$urandom, $urandom});
    repeat (4) drive(1'b0, 1'b1, 8'd17, {$urandom, $urandom}, '1);
    drive(1'b1, 1'b0, 8'd17, '0, '0);
    repeat (4) drive(1'b0, 1'b0, 8'd3, '0, '0);

    // random traffic, the read port never on the word written in the same cycle
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      en = $urandom_range(3) != 0;
      we = $urandom_range(1);
      addr = 8'($urandom);
      wdata = {$urandom, $urandom};
      wmask = $urandom_range(3) == 0 ? '1 : {$urandom, $urandom};
      read_address = 8'($urandom);
      rd_en = $urandom_range(1) && !(en && we && read_address == addr);
      rd_addr = read_address;
    end
    drive(1'b0, 1'b0, 8'd0, '0, '0);
    rd_en = 1'b0;
    repeat (3) @(negedge clk);

    if (failures == 0 && checks > 20000) begin
      $display("PASS sram_tb (%0d cycles checked)", checks);
    end else begin
      $display("FAIL sram_tb: %0d failures in %0d cycles", failures, checks);
    end
    $finish;
  end

endmodule
