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
  // low, so ce repeats as well. Hold arrives late from the pair FIFOs in the
  // south, so it only selects between the replay register and the access of
  // this cycle, in one 2:1 mux ahead of each macro pin. Writes wait for an
  // idle core, whose FIFOs are empty, so a write never meets hold. It keeps
  // precedence all the same.
  logic [7:0] access_word [8];
  logic [7:0] access_ce;
  logic [7:0] bank_write;
  logic [7:0] bank_replay;
  logic [7:0] bank_word [8];
  logic [7:0] bank_ce;
  logic [7:0] replay_word [8];
  logic [7:0] replay_ce;
  logic       replay_clk;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write[b] = write_valid && write_bank == 3'(b);
      if (bank_write[b]) begin
        access_word[b] = write_word;
      end else if (read0_valid && read0_bank == 3'(b)) begin
        access_word[b] = read0_word;
      end else begin
        access_word[b] = read1_word;
      end
      access_ce[b] = bank_write[b] || (read0_valid && read0_bank == 3'(b)) || (read1_valid && read1_bank == 3'(b));
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_replay[b] = hold && !bank_write[b];
      bank_word[b]   = bank_replay[b] ? replay_word[b] : access_word[b];
      bank_ce[b]     = bank_replay[b] ? replay_ce[b] : access_ce[b];
    end
  end

  psf_clock_gate u_replay_gate (
    .clk     (clk),
    .enable  (!hold),
    .scan_en (scan_en),
    .gclk    (replay_clk)
  );

  // The replay register loads only while hold is low, when the pins carry
  // this cycle's access, so it takes the access ahead of the hold mux.
  always_ff @(posedge replay_clk) begin
    for (int b = 0; b < 8; b++) begin
      replay_word[b] <= access_word[b];
    end
    replay_ce <= access_ce;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  psf_sram u_bank0 (.clk(clk), .ce(bank_ce[0]), .we(bank_write[0]), .addr(bank_word[0]), .wdata(write_data), .rdata(bank_rdata[0*64 +: 64]));
  psf_sram u_bank1 (.clk(clk), .ce(bank_ce[1]), .we(bank_write[1]), .addr(bank_word[1]), .wdata(write_data), .rdata(bank_rdata[1*64 +: 64]));
  psf_sram u_bank2 (.clk(clk), .ce(bank_ce[2]), .we(bank_write[2]), .addr(bank_word[2]), .wdata(write_data), .rdata(bank_rdata[2*64 +: 64]));
  psf_sram u_bank3 (.clk(clk), .ce(bank_ce[3]), .we(bank_write[3]), .addr(bank_word[3]), .wdata(write_data), .rdata(bank_rdata[3*64 +: 64]));
  psf_sram u_bank4 (.clk(clk), .ce(bank_ce[4]), .we(bank_write[4]), .addr(bank_word[4]), .wdata(write_data), .rdata(bank_rdata[4*64 +: 64]));
  psf_sram u_bank5 (.clk(clk), .ce(bank_ce[5]), .we(bank_write[5]), .addr(bank_word[5]), .wdata(write_data), .rdata(bank_rdata[5*64 +: 64]));
  psf_sram u_bank6 (.clk(clk), .ce(bank_ce[6]), .we(bank_write[6]), .addr(bank_word[6]), .wdata(write_data), .rdata(bank_rdata[6*64 +: 64]));
  psf_sram u_bank7 (.clk(clk), .ce(bank_ce[7]), .we(bank_write[7]), .addr(bank_word[7]), .wdata(write_data), .rdata(bank_rdata[7*64 +: 64]));

endmodule
