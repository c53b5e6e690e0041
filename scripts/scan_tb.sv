// ----------------------------------------------------------------------------
// scan_tb.sv  Scan shift testbench of psf
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_tb;

  localparam real SHIFT_HALF_NS = 5.0;

  // Resets and scan enable, before the shared ports
  logic         rst_n          = 1'b1;
  logic         cfg_rst_n      = 1'b1;
  logic         scan_en        = 1'b1;

`include "psf_tb_ports.svh"

  // Both clocks shift together at 100 MHz.
  always #(SHIFT_HALF_NS) clk = ~clk;
  always #(SHIFT_HALF_NS) cfg_clk = ~cfg_clk;

  // Shift
  int          cycles;
  logic [31:0] pattern = 32'h1D87_2B41;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN error no +cycles");
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
      pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      scan_in = pattern[7:0] ^ pattern[23:16];
    end
    @(negedge clk);
    $display("SCAN done %0d", cycles);
    $finish;
  end

endmodule
