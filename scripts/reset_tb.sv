// ----------------------------------------------------------------------------
// reset_tb.sv  Four-state reset testbench of psf
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_HALF_NS   = 0.4444;
  localparam real CONFIG_HALF_NS = 2.5;
  localparam int  RESET_CYCLES   = 8;
  localparam int  CHECK_CYCLES   = 64;

  // Resets and scan enable, before the shared ports
  logic         rst_n          = 1'b0;
  logic         cfg_rst_n      = 1'b0;
  logic         scan_en        = 1'b0;

`include "psf_tb_ports.svh"

  always #(CORE_HALF_NS) clk = ~clk;
  always #(CONFIG_HALF_NS) cfg_clk = ~cfg_clk;

  // Each reset is held for eight cycles of its own clock, so the slow
  // configuration domain sees its synchronizer assert before release.
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  end

  // Control outputs
  localparam int CONTROLS = 4;
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  int fret_unknown_count;

  function automatic logic unknown_bit(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic sample(input int cycle);
    logic [CONTROLS-1:0] values;
    values = {lane1_valid, lane0_valid, csr_ack, imp_ready};
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_bit(values[index])) begin
        if (unknown_count[index] == 0) first_unknown[index] = cycle;
        unknown_count[index]++;
      end
    end
    if (unknown_bit(fret_out_valid)) fret_unknown_count++;
  endtask

  function automatic string control_name(input int index);
    case (index)
      0:       return "imp_ready";
      1:       return "csr_ack";
      2:       return "lane0_valid";
      default: return "lane1_valid";
    endcase
  endfunction

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end
    fret_unknown_count = 0;

    wait (rst_n === 1'b1 && cfg_rst_n === 1'b1);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      sample(cycle);
      @(negedge clk);
    end

    for (int index = 0; index < CONTROLS; index++) begin
      $display("RESET control %s %0d %0d", control_name(index), unknown_count[index], first_unknown[index]);
    end
    $display("RESET allowed fret_out_valid %0d", fret_unknown_count);
    $display("RESET done %0d", CHECK_CYCLES);
    $finish;
  end

  // Watchdog
  initial begin
    #(2000.0);
    $display("RESET watchdog");
    $finish;
  end

endmodule
