// ----------------------------------------------------------------------------
// psf_home.sv  Double-buffered home atom registers
// ----------------------------------------------------------------------------

module psf_home #(
  parameter int HOME_ATOMS = 4,
  parameter int INDEX_BITS = $clog2(HOME_ATOMS)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     hold,
  input  logic                     capture_valid,
  input  logic [INDEX_BITS-1:0]    capture_index,
  input  logic [15:0]              capture_x,
  input  logic [15:0]              capture_y,
  input  logic [15:0]              capture_z,
  input  logic [10:0]              capture_slot,
  input  logic                     switch_batch,
  output logic [HOME_ATOMS-1:0]    home_valid,
  output logic [HOME_ATOMS*16-1:0] home_x,
  output logic [HOME_ATOMS*16-1:0] home_y,
  output logic [HOME_ATOMS*16-1:0] home_z,
  output logic [HOME_ATOMS*11-1:0] home_slot
);

  for (genvar i = 0; i < HOME_ATOMS; i++) begin : g_atom
    logic        captured;
    logic        shadow_clk;
    logic        shadow_valid;
    logic [15:0] shadow_x;
    logic [15:0] shadow_y;
    logic [15:0] shadow_z;
    logic [10:0] shadow_slot;
    logic        active_clk;
    logic        active_valid;
    logic [15:0] active_x;
    logic [15:0] active_y;
    logic [15:0] active_z;
    logic [10:0] active_slot;

    assign captured = capture_valid && capture_index == INDEX_BITS'(i);

    // Valid bits
    always_ff @(posedge clk) begin
      if (rst) begin
        shadow_valid <= 1'b0;
        active_valid <= 1'b0;
      end else if (!hold) begin
        shadow_valid <= captured || (shadow_valid && !switch_batch);
        if (switch_batch) begin
          active_valid <= shadow_valid;
        end
      end
    end

    // Shadow copy
    psf_clock_gate u_shadow_gate (
      .clk     (clk),
      .enable  (!hold && captured),
      .scan_en (scan_en),
      .gclk    (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_x    <= capture_x;
      shadow_y    <= capture_y;
      shadow_z    <= capture_z;
      shadow_slot <= capture_slot;
    end

    // Active copy
    psf_clock_gate u_active_gate (
      .clk     (clk),
      .enable  (!hold && switch_batch),
      .scan_en (scan_en),
      .gclk    (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active_x    <= shadow_x;
      active_y    <= shadow_y;
      active_z    <= shadow_z;
      active_slot <= shadow_slot;
    end

    assign home_valid[i]          = active_valid;
    assign home_x[16*i +: 16]     = active_x;
    assign home_y[16*i +: 16]     = active_y;
    assign home_z[16*i +: 16]     = active_z;
    assign home_slot[11*i +: 11]  = active_slot;
  end

endmodule
