// ----------------------------------------------------------------------------
// reset_tb.sv  Four-state reset testbench of psf
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_HALF_NS   = 0.4444;
  localparam real CONFIG_HALF_NS = 2.5;
  localparam int  RESET_CYCLES   = 8;
  localparam int  CHECK_CYCLES   = 64;

  // Stimulus
  logic         clk            = 1'b0;
  logic         cfg_clk        = 1'b0;
  logic         rst_n          = 1'b0;
  logic         cfg_rst_n      = 1'b0;
  logic         imp_valid      = 1'b0;
  logic [127:0] imp_data       = '0;
  logic         csr_req        = 1'b0;
  logic         csr_we         = 1'b0;
  logic [5:0]   csr_addr       = '0;
  logic [31:0]  csr_wdata      = '0;
  logic         lane0_ready    = 1'b0;
  logic         lane1_ready    = 1'b0;
  logic         fret_in_valid  = 1'b0;
  logic [255:0] fret_in_data   = '0;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;

  // Observed
  wire          imp_ready;
  wire          csr_ack;
  wire [31:0]   csr_rdata;
  wire          lane0_valid;
  wire [47:0]   lane0_data;
  wire          lane1_valid;
  wire [47:0]   lane1_data;
  wire          fret_out_valid;
  wire [255:0]  fret_out_data;
  wire [7:0]    scan_out;

  psf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .imp_valid      (imp_valid),
    .imp_ready      (imp_ready),
    .imp_data       (imp_data),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .lane0_valid    (lane0_valid),
    .lane0_ready    (lane0_ready),
    .lane0_data     (lane0_data),
    .lane1_valid    (lane1_valid),
    .lane1_ready    (lane1_ready),
    .lane1_data     (lane1_data),
    .fret_in_valid  (fret_in_valid),
    .fret_in_data   (fret_in_data),
    .fret_out_valid (fret_out_valid),
    .fret_out_data  (fret_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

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
