// ----------------------------------------------------------------------------
// psf_sync.sv  Flip-flop synchronizer
// ----------------------------------------------------------------------------

module psf_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] sync_stage;

  always_ff @(posedge clk) begin
    if (clear) begin
      sync_stage <= '0;
    end else begin
      sync_stage <= {sync_stage[STAGES-2:0], d};
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
