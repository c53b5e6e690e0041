// ----------------------------------------------------------------------------
// psf_tb_ports.svh  Ports and instance of psf for the own-check benches
// ----------------------------------------------------------------------------
// Included inside the module of scripts/reset_tb.sv and scripts/scan_tb.sv.

  // Stimulus held at 0 (clk, cfg_clk and the data inputs); the bench
  // declares rst_n, cfg_rst_n and scan_en with its own start values
  // ahead of this file
  logic         clk            = 1'b0;
  logic         cfg_clk        = 1'b0;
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
