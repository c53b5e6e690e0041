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

  // Bits of r2 added in stage 3, the rest in stage 4
  localparam int LOW_BITS  = 16;
  localparam int HIGH_BITS = R2_BITS - LOW_BITS;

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

  // Both subtractions run in parallel, so the magnitude costs one mux. The
  // low half of the mux is steered by the sign of one difference and the
  // high half by the sign of the other, which halves the load on each sign.
  // Equal coordinates give zero both ways, so either sign may choose.
  for (genvar axis = 0; axis < 3; axis++) begin : g_difference
    assign forward[axis]  = {nb_offset[axis], nb_coord[axis]} - {2'b00, home_coord[axis]};
    assign backward[axis] = {2'b00, home_coord[axis]} - {nb_offset[axis], nb_coord[axis]};

    assign magnitude[axis][8:0]  = forward[axis][17] ? backward[axis][8:0] : forward[axis][8:0];
    assign magnitude[axis][16:9] = backward[axis][17] ? forward[axis][16:9] : backward[axis][16:9];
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
  // Stage 2  Squares and the first level of their sum
  // --------------------------------------------------------------------------

  logic [2:0][SQUARE_BITS-1:0] square_sum;
  logic [2:0][SQUARE_BITS-1:0] square_carry;

  // The rows are declared here rather than in the generate block, so that
  // synthesis keeps naming the magnitude flip-flops after stage1_magnitude.
  logic [2:0][ROWS-1:0][R2_BITS-1:0] term;

  for (genvar axis = 0; axis < 3; axis++) begin : g_square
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
          assign term[axis][row][column] = 1'b0;
        end else begin : g_product
          assign term[axis][row][column] = stage1_magnitude[axis][TERM / MAGNITUDE_BITS]
                                         & stage1_magnitude[axis][TERM % MAGNITUDE_BITS];
        end
      end
    end

    // Nine rows to two
    assign level1_a = carry_save(term[axis][0], term[axis][1], term[axis][2]);
    assign level1_b = carry_save(term[axis][3], term[axis][4], term[axis][5]);
    assign level1_c = carry_save(term[axis][6], term[axis][7], term[axis][8]);
    assign level2_a = carry_save(level1_a[0], level1_a[1], level1_b[0]);
    assign level2_b = carry_save(level1_b[1], level1_c[0], level1_c[1]);
    assign level3   = carry_save(level2_a[0], level2_a[1], level2_b[0]);
    assign level4   = carry_save(level3[0], level3[1], level2_b[1]);

    assign square_sum[axis]   = level4[0][SQUARE_BITS-1:0];
    assign square_carry[axis] = level4[1][SQUARE_BITS-1:0];
  end

  // The first level of the sum of squares is taken into this stage, which
  // stores four rows in place of six.
  logic [1:0][R2_BITS-1:0] sum_level1_a;
  logic [1:0][R2_BITS-1:0] sum_level1_b;

  assign sum_level1_a = carry_save(R2_BITS'(square_sum[0]), R2_BITS'(square_carry[0]), R2_BITS'(square_sum[1]));
  assign sum_level1_b = carry_save(R2_BITS'(square_carry[1]), R2_BITS'(square_sum[2]), R2_BITS'(square_carry[2]));

  logic                    stage2_clk;
  logic                    stage2_valid;
  logic [1:0][R2_BITS-1:0] stage2_partial_sum;
  logic [1:0][R2_BITS-1:1] stage2_partial_carry;
  logic [10:0]             stage2_home_slot;
  logic [10:0]             stage2_nb_slot;

  psf_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (!hold && stage1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  // Bit 0 of a carry row is always zero and is not stored
  always_ff @(posedge stage2_clk) begin
    stage2_partial_sum[0]   <= sum_level1_a[0];
    stage2_partial_sum[1]   <= sum_level1_b[0];
    stage2_partial_carry[0] <= sum_level1_a[1][R2_BITS-1:1];
    stage2_partial_carry[1] <= sum_level1_b[1][R2_BITS-1:1];
    stage2_home_slot        <= stage1_home_slot;
    stage2_nb_slot          <= stage1_nb_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else if (!hold) begin
      stage2_valid <= stage1_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3  Sum of squares and low half of r2
  // --------------------------------------------------------------------------

  logic [1:0][R2_BITS-1:0] sum_level2;
  logic [1:0][R2_BITS-1:0] sum_level3;
  logic [LOW_BITS:0]       low_sum;

  // Four rows to two
  assign sum_level2 = carry_save(stage2_partial_sum[0], {stage2_partial_carry[0], 1'b0}, stage2_partial_sum[1]);
  assign sum_level3 = carry_save(sum_level2[0], sum_level2[1], {stage2_partial_carry[1], 1'b0});

  assign low_sum = sum_level3[0][LOW_BITS-1:0] + sum_level3[1][LOW_BITS-1:0];

  logic                      stage3_clk;
  logic                      stage3_valid;
  logic [LOW_BITS-1:0]       stage3_r2_low;
  logic                      stage3_low_carry;
  logic [R2_BITS-1:LOW_BITS] stage3_sum_high;
  logic [R2_BITS-1:LOW_BITS] stage3_carry_high;
  logic [10:0]               stage3_home_slot;
  logic [10:0]               stage3_nb_slot;

  psf_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (!hold && stage2_valid),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_r2_low     <= low_sum[LOW_BITS-1:0];
    stage3_low_carry  <= low_sum[LOW_BITS];
    stage3_sum_high   <= sum_level3[0][R2_BITS-1:LOW_BITS];
    stage3_carry_high <= sum_level3[1][R2_BITS-1:LOW_BITS];
    stage3_home_slot  <= stage2_home_slot;
    stage3_nb_slot    <= stage2_nb_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else if (!hold) begin
      stage3_valid <= stage2_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4  High half of r2, cutoff compare and record
  // --------------------------------------------------------------------------

  logic [HIGH_BITS-1:0] r2_high;
  logic [R2_BITS-1:0]   r2;

  assign r2_high = stage3_sum_high + stage3_carry_high + HIGH_BITS'(stage3_low_carry);
  assign r2      = {r2_high, stage3_r2_low};

  // The compare does not wait for r2_high. With S and K for the stored sum
  // and carry of the high half, c for the low carry and C for the cutoff's
  // high half, r2 <= cutoff holds when C + ~S + ~K + !c + low_pass reaches
  // 2**(HIGH_BITS+1). One carry-save level takes the first three terms, !c
  // fills bit 0 of its carry row and low_pass is the carry in, so only the
  // top carry of one more add is needed.
  logic                    low_pass;
  logic [HIGH_BITS-1:0]    cutoff_high;
  logic [1:0][R2_BITS-1:0] compare_row;
  logic [HIGH_BITS+2:0]    compare_total;
  logic                    pass;

  assign low_pass    = stage3_r2_low <= cutoff[LOW_BITS-1:0];
  assign cutoff_high = HIGH_BITS'(cutoff[32:LOW_BITS]);

  assign compare_row = carry_save({{LOW_BITS{1'b0}}, cutoff_high},
                                  {{LOW_BITS{1'b0}}, ~stage3_sum_high},
                                  {{LOW_BITS{1'b0}}, ~stage3_carry_high});

  assign compare_total = {compare_row[0][HIGH_BITS+1:0], 1'b1}
                       + {compare_row[1][HIGH_BITS+1:1], !stage3_low_carry, low_pass};
  assign pass          = compare_total[HIGH_BITS+2];

  // A passing r2 is at most 2**32, so bits 32:7 hold it without overflow
  assign rec_valid = stage3_valid && pass;
  assign rec_data  = {r2[32:7], stage3_nb_slot, stage3_home_slot};

  assign active = stage1_valid || stage2_valid || stage3_valid;

endmodule
