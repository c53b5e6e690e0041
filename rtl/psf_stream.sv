// ----------------------------------------------------------------------------
// psf_stream.sv  Bank read mux, stream and broadcast registers
// ----------------------------------------------------------------------------

module psf_stream #(
  parameter int HOME_ATOMS = 4,
  parameter int INDEX_BITS = $clog2(HOME_ATOMS)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     hold,
  input  logic                     bank_addr_valid,
  input  logic [2:0]               bank_addr_bank,
  input  logic [10:0]              bank_addr_slot,
  input  logic [5:0]               bank_addr_offset,
  input  logic                     bank_addr_home,
  input  logic                     bank_addr_load,
  input  logic                     bank_addr_capture,
  input  logic [INDEX_BITS-1:0]    bank_addr_index,
  input  logic                     bank_addr_switch,
  input  logic [8*64-1:0]          bank_rdata,
  output logic                     capture_valid,
  output logic [INDEX_BITS-1:0]    capture_index,
  output logic                     switch_batch,
  output logic [15:0]              atom_x,
  output logic [15:0]              atom_y,
  output logic [15:0]              atom_z,
  output logic [10:0]              atom_slot,
  output logic [HOME_ATOMS-1:0]    nb_valid,
  output logic [HOME_ATOMS*16-1:0] nb_x,
  output logic [HOME_ATOMS*16-1:0] nb_y,
  output logic [HOME_ATOMS*16-1:0] nb_z,
  output logic [HOME_ATOMS*11-1:0] nb_slot,
  output logic [HOME_ATOMS*2-1:0]  nb_dx,
  output logic [HOME_ATOMS*2-1:0]  nb_dy,
  output logic [HOME_ATOMS*2-1:0]  nb_dz,
  output logic [HOME_ATOMS-1:0]    nb_home_cell,
  output logic                     active
);

  // ==========================================================================
  // Fetch tag (pipeline edge 1, beside the SRAM input)
  // ==========================================================================

  logic                  fetch_clk;
  logic                  fetch_valid;
  logic [2:0]            fetch_bank;
  logic [10:0]           fetch_slot;
  logic [5:0]            fetch_offset;
  logic                  fetch_home;
  logic                  fetch_load;
  logic                  fetch_capture;
  logic [INDEX_BITS-1:0] fetch_index;
  logic                  fetch_switch;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (!hold) begin
      fetch_valid <= bank_addr_valid;
    end
  end

  psf_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (!hold && bank_addr_valid),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_bank    <= bank_addr_bank;
    fetch_slot    <= bank_addr_slot;
    fetch_offset  <= bank_addr_offset;
    fetch_home    <= bank_addr_home;
    fetch_load    <= bank_addr_load;
    fetch_capture <= bank_addr_capture;
    fetch_index   <= bank_addr_index;
    fetch_switch  <= bank_addr_switch;
  end

  // ==========================================================================
  // Stream register (edge 2)
  // ==========================================================================

  logic                  stream_clk;
  logic                  stream_valid;
  logic [47:0]           stream_word;
  logic [15:0]           stream_x;
  logic [15:0]           stream_y;
  logic [15:0]           stream_z;
  logic [10:0]           stream_slot;
  logic [5:0]            stream_offset;
  logic                  stream_home;
  logic                  stream_load;
  logic                  stream_capture;
  logic [INDEX_BITS-1:0] stream_index;
  logic                  stream_switch;

  // The atom ID in bits 63:48 is not used.
  assign stream_word = bank_rdata[64*fetch_bank +: 48];

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
    end else if (!hold) begin
      stream_valid <= fetch_valid;
    end
  end

  psf_clock_gate u_stream_gate (
    .clk     (clk),
    .enable  (!hold && fetch_valid),
    .scan_en (scan_en),
    .gclk    (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_x       <= stream_word[15:0];
    stream_y       <= stream_word[31:16];
    stream_z       <= stream_word[47:32];
    stream_slot    <= fetch_slot;
    stream_offset  <= fetch_offset;
    stream_home    <= fetch_home;
    stream_load    <= fetch_load;
    stream_capture <= fetch_capture;
    stream_index   <= fetch_index;
    stream_switch  <= fetch_switch;
  end

  assign atom_x        = stream_x;
  assign atom_y        = stream_y;
  assign atom_z        = stream_z;
  assign atom_slot     = stream_slot;
  assign capture_valid = stream_valid && stream_capture;
  assign capture_index = stream_index;
  assign switch_batch  = stream_valid && stream_switch;

  // ==========================================================================
  // Broadcast registers (edge 3), one copy beside each filter
  // ==========================================================================

  // Load-sweep reads stop here, because they only fill the home registers.
  logic broadcast_issue;

  assign broadcast_issue = stream_valid && !stream_load;

  for (genvar i = 0; i < HOME_ATOMS; i++) begin : g_broadcast
    logic        broadcast_clk;
    logic        broadcast_valid;
    logic [15:0] broadcast_x;
    logic [15:0] broadcast_y;
    logic [15:0] broadcast_z;
    logic [10:0] broadcast_slot;
    logic [5:0]  broadcast_offset;
    logic        broadcast_home;

    always_ff @(posedge clk) begin
      if (rst) begin
        broadcast_valid <= 1'b0;
      end else if (!hold) begin
        broadcast_valid <= broadcast_issue;
      end
    end

    psf_clock_gate u_broadcast_gate (
      .clk     (clk),
      .enable  (!hold && broadcast_issue),
      .scan_en (scan_en),
      .gclk    (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
      broadcast_x      <= stream_x;
      broadcast_y      <= stream_y;
      broadcast_z      <= stream_z;
      broadcast_slot   <= stream_slot;
      broadcast_offset <= stream_offset;
      broadcast_home   <= stream_home;
    end

    assign nb_valid[i]          = broadcast_valid;
    assign nb_x[16*i +: 16]     = broadcast_x;
    assign nb_y[16*i +: 16]     = broadcast_y;
    assign nb_z[16*i +: 16]     = broadcast_z;
    assign nb_slot[11*i +: 11]  = broadcast_slot;
    assign nb_dx[2*i +: 2]      = broadcast_offset[1:0];
    assign nb_dy[2*i +: 2]      = broadcast_offset[3:2];
    assign nb_dz[2*i +: 2]      = broadcast_offset[5:4];
    assign nb_home_cell[i]      = broadcast_home;
  end

  assign active = fetch_valid || stream_valid || |nb_valid;

endmodule
