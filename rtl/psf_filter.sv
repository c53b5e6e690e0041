// ----------------------------------------------------------------------------
// psf_filter.sv  Pair distance filter, four stages
// ----------------------------------------------------------------------------

module psf_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        home_valid,
  input  logic [15:0] home_x,
  input  logic [15:0] home_y,
  input  logic [15:0] home_z,
  input  logic [10:0] home_slot,
  input  logic        nb_valid,
  input  logic [15:0] nb_x,
  input  logic [15:0] nb_y,
  input  logic [15:0] nb_z,
  input  logic [10:0] nb_slot,
  input  logic [1:0]  nb_dx,
  input  logic [1:0]  nb_dy,
  input  logic [1:0]  nb_dz,
  input  logic        nb_home_cell,
  input  logic [32:0] cutoff,
  output logic        rec_valid,
  output logic [47:0] rec_data,
  output logic        active
);

  localparam int MAGNITUDE_BITS = 17;
  localparam int SQUARE_BITS    = 34;
  localparam int R2_BITS        = 36;

  // Tallest column of the folded 17-bit square
  localparam int ROWS = 9;

  // Folded square: bit a[i] alone sits in column 2i and each product
  // a[i] & a[j] with i < j in column i + j + 1. The terms of a column are
  // packed into its lowest rows. The result encodes i * 17 + j, or -1.
  function automatic int square_term(int column, int row);
    int found;
    int high;
    square_term = -1;
    found = 0;
    if (column % 2 == 0 && column / 2 < MAGNITUDE_BITS) begin
      if (row == 0) begin
        square_term = (column / 2) * MAGNITUDE_BITS + column / 2;
      end
      found = 1;
    end
    for (int low = 0; low < MAGNITUDE_BITS; low++) begin
      high = column - 1 - low;
      if (low < high && high < MAGNITUDE_BITS) begin
        if (found == row) begin
          square_term = low * MAGNITUDE_BITS + high;
        end
        found++;
      end
    end
  endfunction

  // Three rows to two, sum in [0] and carry in [1]. The carry out of the top
  // bit is dropped, which is exact because every total fits the width.
  function automatic logic [1:0][R2_BITS-1:0] carry_save(
    input logic [R2_BITS-1:0] a,
    input logic [R2_BITS-1:0] b,
    input logic [R2_BITS-1:0] c
  );
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = (a & b | a & c | b & c) << 1;
  endfunction

  logic [2:0][15:0] home_coord;
  logic [2:0][15:0] nb_coord;
  logic [2:0][1:0]  nb_offset;

  assign home_coord = {home_z, home_y, home_x};
  assign nb_coord   = {nb_z, nb_y, nb_x};
  assign nb_offset  = {nb_dz, nb_dy, nb_dx};

  // --------------------------------------------------------------------------
  // Stage 1  Differences and magnitudes
  // --------------------------------------------------------------------------

  logic                           issue;
  logic [2:0][17:0]               forward;
  logic [2:0][17:0]               backward;
  logic [2:0][MAGNITUDE_BITS-1:0] magnitude;

  // Pairs inside the home cell are issued once, from the lower slot
  assign issue = nb_valid && home_valid && (!nb_home_cell || nb_slot[5:0] > home_slot[5:0]);

  // Both subtractions run in parallel, so the magnitude costs one mux
  for (genvar axis = 0; axis < 3; axis++) begin : g_difference
    assign forward[axis]   = {nb_offset[axis], nb_coord[axis]} - {2'b00, home_coord[axis]};
    assign backward[axis]  = {2'b00, home_coord[axis]} - {nb_offset[axis], nb_coord[axis]};
    assign magnitude[axis] = forward[axis][17] ? backward[axis][16:0] : forward[axis][16:0];
  end

  logic                           stage1_clk;
  logic                           stage1_valid;
  logic [2:0][MAGNITUDE_BITS-1:0] stage1_magnitude;
  logic [10:0]                    stage1_home_slot;
  logic [10:0]                    stage1_nb_slot;

  psf_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (!hold && issue),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_magnitude <= magnitude;
    stage1_home_slot <= home_slot;
    stage1_nb_slot   <= nb_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else if (!hold) begin
      stage1_valid <= issue;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2  Squares and their sum in carry-save form
  // --------------------------------------------------------------------------

  logic [2:0][SQUARE_BITS-1:0] square_sum;
  logic [2:0][SQUARE_BITS-1:0] square_carry;

  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    logic [ROWS-1:0][R2_BITS-1:0] term;
    logic [1:0][R2_BITS-1:0]      level1_a;
    logic [1:0][R2_BITS-1:0]      level1_b;
    logic [1:0][R2_BITS-1:0]      level1_c;
    logic [1:0][R2_BITS-1:0]      level2_a;
    logic [1:0][R2_BITS-1:0]      level2_b;
    logic [1:0][R2_BITS-1:0]      level3;
    logic [1:0][R2_BITS-1:0]      level4;

    // Partial products
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      for (genvar column = 0; column < R2_BITS; column++) begin : g_column
        localparam int TERM = square_term(column, row);
        if (TERM < 0) begin : g_empty
          assign term[row][column] = 1'b0;
        end else begin : g_product
          assign term[row][column] = stage1_magnitude[axis][TERM / MAGNITUDE_BITS]
                                   & stage1_magnitude[axis][TERM % MAGNITUDE_BITS];
        end
      end
    end

    // Nine rows to two
    assign level1_a = carry_save(term[0], term[1], term[2]);
    assign level1_b = carry_save(term[3], term[4], term[5]);
    assign level1_c = carry_save(term[6], term[7], term[8]);
    assign level2_a = carry_save(level1_a[0], level1_a[1], level1_b[0]);
    assign level2_b = carry_save(level1_b[1], level1_c[0], level1_c[1]);
    assign level3   = carry_save(level2_a[0], level2_a[1], level2_b[0]);
    assign level4   = carry_save(level3[0], level3[1], level2_b[1]);

    assign square_sum[axis]   = level4[0][SQUARE_BITS-1:0];
    assign square_carry[axis] = level4[1][SQUARE_BITS-1:0];
  end

  // The first two levels of the sum of squares are taken into this stage to
  // balance it against stage 3, which then holds one level and the adder.
  logic [1:0][R2_BITS-1:0] sum_level1_a;
  logic [1:0][R2_BITS-1:0] sum_level1_b;
  logic [1:0][R2_BITS-1:0] sum_level2;
  logic [2:0][R2_BITS-1:0] partial_sum;

  // Six rows to three
  assign sum_level1_a = carry_save(R2_BITS'(square_sum[0]), R2_BITS'(square_carry[0]), R2_BITS'(square_sum[1]));
  assign sum_level1_b = carry_save(R2_BITS'(square_carry[1]), R2_BITS'(square_sum[2]), R2_BITS'(square_carry[2]));
  assign sum_level2   = carry_save(sum_level1_a[0], sum_level1_a[1], sum_level1_b[0]);

  assign partial_sum = {sum_level1_b[1], sum_level2[1], sum_level2[0]};

  logic                    stage2_clk;
  logic                    stage2_valid;
  logic [2:0][R2_BITS-1:0] stage2_partial_sum;
  logic [10:0]             stage2_home_slot;
  logic [10:0]             stage2_nb_slot;

  psf_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (!hold && stage1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_partial_sum <= partial_sum;
    stage2_home_slot   <= stage1_home_slot;
    stage2_nb_slot     <= stage1_nb_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else if (!hold) begin
      stage2_valid <= stage1_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3  Exact r2
  // --------------------------------------------------------------------------

  logic [1:0][R2_BITS-1:0] sum_level3;
  logic [R2_BITS-1:0]      r2;

  assign sum_level3 = carry_save(stage2_partial_sum[0], stage2_partial_sum[1], stage2_partial_sum[2]);

  assign r2 = sum_level3[0] + sum_level3[1];

  logic               stage3_clk;
  logic               stage3_valid;
  logic [R2_BITS-1:0] stage3_r2;
  logic [10:0]        stage3_home_slot;
  logic [10:0]        stage3_nb_slot;

  psf_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (!hold && stage2_valid),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_r2        <= r2;
    stage3_home_slot <= stage2_home_slot;
    stage3_nb_slot   <= stage2_nb_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else if (!hold) begin
      stage3_valid <= stage2_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4  Cutoff compare and record
  // --------------------------------------------------------------------------

  // A passing r2 is at most 2**32, so bits 32:7 hold it without overflow
  assign rec_valid = stage3_valid && stage3_r2 <= R2_BITS'(cutoff);
  assign rec_data  = {stage3_r2[32:7], stage3_nb_slot, stage3_home_slot};

  assign active = stage1_valid || stage2_valid || stage3_valid;

endmodule
