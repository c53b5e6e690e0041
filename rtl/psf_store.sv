// ----------------------------------------------------------------------------
// psf_store.sv  Eight position banks with read crossbar
// ----------------------------------------------------------------------------

module psf_store (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           hold,
  input  logic           write_valid,
  input  logic [2:0]     write_bank,
  input  logic [7:0]     write_word,
  input  logic [63:0]    write_data,
  input  logic           read0_valid,
  input  logic [2:0]     read0_bank,
  input  logic [7:0]     read0_word,
  input  logic           read1_valid,
  input  logic [2:0]     read1_bank,
  input  logic [7:0]     read1_word,
  output logic [8*64-1:0] bank_rdata
);

  // ==========================================================================
  // Bank inputs (pipeline edge 1)
  // ==========================================================================

  // While hold is high the bank repeats its previous access, because the
  // stream register is stopped and a new read would overwrite the word it
  // still has to take. The macro output is undefined after a cycle with ce
  // low, so ce repeats as well.
  logic [7:0] bank_word [8];
  logic [7:0] bank_ce;
  logic [7:0] bank_we;
  logic [7:0] replay_word [8];
  logic [7:0] replay_ce;
  logic       replay_clk;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (write_valid && write_bank == 3'(b)) begin
        bank_word[b] = write_word;
        bank_ce[b]   = 1'b1;
        bank_we[b]   = 1'b1;
      end else if (hold) begin
        bank_word[b] = replay_word[b];
        bank_ce[b]   = replay_ce[b];
        bank_we[b]   = 1'b0;
      end else begin
        bank_word[b] = read0_valid && read0_bank == 3'(b) ? read0_word : read1_word;
        bank_ce[b]   = (read0_valid && read0_bank == 3'(b)) || (read1_valid && read1_bank == 3'(b));
        bank_we[b]   = 1'b0;
      end
    end
  end

  psf_clock_gate u_replay_gate (
    .clk     (clk),
    .enable  (!hold),
    .scan_en (scan_en),
    .gclk    (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    for (int b = 0; b < 8; b++) begin
      replay_word[b] <= bank_word[b];
    end
    replay_ce <= bank_ce;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  psf_sram u_bank0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_word[0]), .wdata(write_data), .rdata(bank_rdata[0*64 +: 64]));
  psf_sram u_bank1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_word[1]), .wdata(write_data), .rdata(bank_rdata[1*64 +: 64]));
  psf_sram u_bank2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_word[2]), .wdata(write_data), .rdata(bank_rdata[2*64 +: 64]));
  psf_sram u_bank3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_word[3]), .wdata(write_data), .rdata(bank_rdata[3*64 +: 64]));
  psf_sram u_bank4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_word[4]), .wdata(write_data), .rdata(bank_rdata[4*64 +: 64]));
  psf_sram u_bank5 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_word[5]), .wdata(write_data), .rdata(bank_rdata[5*64 +: 64]));
  psf_sram u_bank6 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_word[6]), .wdata(write_data), .rdata(bank_rdata[6*64 +: 64]));
  psf_sram u_bank7 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_word[7]), .wdata(write_data), .rdata(bank_rdata[7*64 +: 64]));

endmodule
