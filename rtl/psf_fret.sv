// ----------------------------------------------------------------------------
// psf_fret.sv  Force-return pass-through, two register stages
// ----------------------------------------------------------------------------

module psf_fret (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  // No reset here, because the bus has no ready and keeps forwarding through
  // a core reset.
  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage2_valid;
  logic [255:0] stage2_data;

  // West column
  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage1_data  <= in_data;
  end

  // East column
  always_ff @(posedge clk) begin
    stage2_valid <= stage1_valid;
    stage2_data  <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data  = stage2_data;

endmodule
