// ----------------------------------------------------------------------------
// psf_import.sv  Import port, store write and cell counts
// ----------------------------------------------------------------------------

module psf_import (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            imp_valid,
  input  logic            imp_ready,
  input  logic [74:0]     imp_data,
  input  logic [3:0]      region,
  input  logic            clear_counts,
  output logic            write_valid,
  output logic [2:0]      write_bank,
  output logic [7:0]      write_word,
  output logic [63:0]     write_data,
  output logic [32*7-1:0] counts,
  output logic [31:0]     occupied
);

  // ==========================================================================
  // Import register
  // ==========================================================================

  logic        import_clk;
  logic        import_valid;
  logic [63:0] import_atom;
  logic [4:0]  import_cell;
  logic [5:0]  import_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      import_valid <= 1'b0;
    end else begin
      import_valid <= imp_valid && imp_ready;
    end
  end

  psf_clock_gate u_import_gate (
    .clk     (clk),
    .enable  (imp_valid && imp_ready),
    .scan_en (scan_en),
    .gclk    (import_clk)
  );

  always_ff @(posedge import_clk) begin
    import_atom  <= imp_data[63:0];
    import_index <= imp_data[69:64];
    import_cell  <= imp_data[74:70];
  end

  // ==========================================================================
  // Bank decode
  // ==========================================================================

  // Bit 0 of x, y and z selects the bank, and the other two cell index bits,
  // in order, select the cell's quarter of the bank.
  logic [4:0] y_step;
  logic [4:0] z_step;
  logic [4:0] in_bank_mask;
  logic [4:0] in_bank_low;

  assign y_step       = 5'd1 << region[1:0];
  assign z_step       = 5'd1 << ({1'b0, region[1:0]} + {1'b0, region[3:2]});
  assign in_bank_mask = ~(5'd1 | y_step | z_step);
  assign in_bank_low  = in_bank_mask & (~in_bank_mask + 5'd1);

  assign write_valid = import_valid;
  assign write_bank  = {|(import_cell & z_step), |(import_cell & y_step), import_cell[0]};
  assign write_word  = {|(import_cell & in_bank_mask & ~in_bank_low), |(import_cell & in_bank_low), import_index};
  assign write_data  = import_atom;

  // ==========================================================================
  // Cell counts
  // ==========================================================================

  // A clear in the same cycle as an update wins, because that beat was taken
  // before the command.
  logic [6:0] raised;
  logic       count_clk;

  assign raised = {1'b0, import_index} + 7'd1;

  psf_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (rst || clear_counts || import_valid),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  // A copy of count != 0 is kept as its own flag, because the sequencer's
  // home cell search would otherwise start with a zero test of every count.
  for (genvar c = 0; c < 32; c++) begin : g_count
    logic [6:0] count;
    logic       filled;

    always_ff @(posedge count_clk) begin
      if (rst || clear_counts) begin
        count  <= '0;
        filled <= 1'b0;
      end else if (import_valid && import_cell == 5'(c)) begin
        filled <= 1'b1;
        if (raised > count) begin
          count <= raised;
        end
      end
    end

    assign counts[7*c +: 7] = count;
    assign occupied[c]      = filled;
  end

endmodule
