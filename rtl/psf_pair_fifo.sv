// ----------------------------------------------------------------------------
// psf_pair_fifo.sv  Two-entry pair record FIFO
// ----------------------------------------------------------------------------

module psf_pair_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [47:0] push_data,
  input  logic        pop,
  output logic [47:0] head_data,
  output logic        not_empty,
  output logic        full
);

  // The count is kept as a thermometer code (00, 01, 11), so both flags are
  // plain flip-flop outputs.
  logic [1:0]  count;
  logic [47:0] entry0_data;
  logic [47:0] entry1_data;

  // Entry 0 is the head
  logic entry0_load;
  logic entry1_load;

  assign entry0_load = (push && !count[0]) || (pop && (push || count[1]));
  assign entry1_load = push && count[0] && (count[1] || !pop);

  logic entry0_clk;
  logic entry1_clk;

  psf_clock_gate u_entry0_gate (
    .clk     (clk),
    .enable  (entry0_load),
    .scan_en (scan_en),
    .gclk    (entry0_clk)
  );

  psf_clock_gate u_entry1_gate (
    .clk     (clk),
    .enable  (entry1_load),
    .scan_en (scan_en),
    .gclk    (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_data <= count[1] ? entry1_data : push_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_data <= push_data;
  end

  // Count
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'b00;
    end else if (push && !pop) begin
      count <= {count[0], 1'b1};
    end else if (pop && !push) begin
      count <= {1'b0, count[1]};
    end
  end

  assign head_data = entry0_data;
  assign not_empty = count[0];
  assign full      = count[1];

endmodule
