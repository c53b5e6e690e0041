// ----------------------------------------------------------------------------
// psf_merge.sv  Merge of the pair FIFOs onto two lanes
// ----------------------------------------------------------------------------

module psf_merge #(
  parameter int FILTERS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [FILTERS-1:0]    fifo_not_empty,
  input  logic [FILTERS-1:0]    fifo_full,
  input  logic [FILTERS*48-1:0] fifo_head,
  output logic [FILTERS-1:0]    fifo_pop,
  output logic                  hold,
  output logic                  lane0_valid,
  input  logic                  lane0_ready,
  output logic [47:0]           lane0_data,
  output logic                  lane1_valid,
  input  logic                  lane1_ready,
  output logic [47:0]           lane1_data,
  output logic                  active
);

  // Lane queues, thermometer counts (00, 01, 11)
  logic [1:0][1:0]  queue_count;
  logic [1:0][47:0] queue_head;
  logic [1:0][47:0] queue_second;
  logic [1:0]       lane_ready;
  logic [1:0]       room;

  assign lane_ready = {lane1_ready, lane0_ready};

  // Room comes from registered counts only, so lane ready stays off this path
  assign room[0] = !queue_count[0][1];
  assign room[1] = !queue_count[1][1];

  // --------------------------------------------------------------------------
  // FIFO choice
  // --------------------------------------------------------------------------

  // Rotation. The turn steps through the FIFOs and sets the rotation point
  // of the order below. It stays on a FIFO that holds records until the FIFO
  // is popped. Two FIFOs that stay full would otherwise take both lanes for
  // as long as their filters pass, so the FIFO at the turn goes first once
  // it has waited WAIT_LIMIT cycles, at the cost of a hold cycle.
  localparam int WAIT_LIMIT = 7;

  logic [FILTERS-1:0] from_turn;
  logic [FILTERS-1:0] turn;
  logic [2:0]         turn_wait;
  logic               turn_waiting;
  logic               urgent;
  logic [FILTERS-1:0] urgent_fifo;

  // The turn is held as a mask of the FIFOs at and after it
  assign turn = from_turn & ~(from_turn << 1);

  assign urgent       = turn_wait == 3'(WAIT_LIMIT);
  assign urgent_fifo  = turn & fifo_not_empty & {FILTERS{urgent}};
  assign turn_waiting = |(turn & fifo_not_empty & ~fifo_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      from_turn <= '1;
      turn_wait <= '0;
    end else if (turn_waiting) begin
      turn_wait <= turn_wait + 3'(!urgent);
    end else begin
      from_turn <= (from_turn << 1) | {FILTERS{turn[FILTERS-1]}};
      turn_wait <= '0;
    end
  end

  // Candidates in order of service: an urgent FIFO that is not full, the
  // full FIFOs, then the other non-empty FIFOs from the turn. Full FIFOs
  // need no rotation, because any full FIFO left unpopped raises hold and
  // stops further pushes until every full FIFO has been served. Each FIFO
  // appears at most once, so the first two candidates name two different
  // FIFOs.
  logic [FILTERS-1:0]   urgent_partly_fifo;
  logic [FILTERS-1:0]   partly_filled;
  logic [4*FILTERS-1:0] candidate;
  logic [4*FILTERS-1:0] first_candidate;
  logic [4*FILTERS-1:0] second_candidate;
  logic [FILTERS-1:0]   first_fifo;
  logic [FILTERS-1:0]   second_fifo;

  assign urgent_partly_fifo = urgent_fifo & ~fifo_full;
  assign partly_filled      = fifo_not_empty & ~fifo_full & ~urgent_fifo;

  assign candidate = {partly_filled & ~from_turn,
                      partly_filled & from_turn,
                      fifo_full,
                      urgent_partly_fifo};

  // Written as AND and OR terms only, so that synthesis can build the
  // prefix as a tree. An adder form mapped to a carry chain here.
  always_comb begin
    logic seen_one;
    logic seen_two;
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int k = 0; k < 4*FILTERS; k++) begin
      first_candidate[k]  = candidate[k] && !seen_one;
      second_candidate[k] = candidate[k] && seen_one && !seen_two;
      seen_two            = seen_two || (seen_one && candidate[k]);
      seen_one            = seen_one || candidate[k];
    end
  end

  always_comb begin
    first_fifo  = '0;
    second_fifo = '0;
    for (int group = 0; group < 4; group++) begin
      first_fifo  = first_fifo | first_candidate[group*FILTERS +: FILTERS];
      second_fifo = second_fifo | second_candidate[group*FILTERS +: FILTERS];
    end
  end

  // Lane picks. Lane 1 takes the first candidate when lane 0 has no room.
  logic [1:0][FILTERS-1:0] pick;
  logic [FILTERS-1:0]      lane1_choice;

  assign lane1_choice = room[0] ? second_fifo : first_fifo;

  assign pick[0] = room[0] ? first_fifo : '0;
  assign pick[1] = room[1] ? lane1_choice : '0;

  assign fifo_pop = pick[0] | pick[1];

  // --------------------------------------------------------------------------
  // Hold
  // --------------------------------------------------------------------------

  // Full FIFOs are served first, after an urgent one, so some full FIFO
  // stays unpopped exactly when the full FIFOs outnumber the lanes left to
  // them. Counting keeps the picks off this path, which reaches every
  // pipeline clock gate.
  logic [2:0] full_seen;
  logic       urgent_partly;
  logic       two_lanes_left;
  logic       no_lane_left;

  // At least one, two and three full FIFOs
  always_comb begin
    logic one;
    logic two;
    logic three;
    one   = 1'b0;
    two   = 1'b0;
    three = 1'b0;
    for (int i = 0; i < FILTERS; i++) begin
      three = three || (two && fifo_full[i]);
      two   = two || (one && fifo_full[i]);
      one   = one || fifo_full[i];
    end
    full_seen = {three, two, one};
  end

  assign urgent_partly  = |urgent_partly_fifo;
  assign two_lanes_left = room[0] && room[1] && !urgent_partly;
  assign no_lane_left   = !(room[0] || room[1]) || (urgent_partly && !(room[0] && room[1]));

  assign hold = full_seen[2] || (full_seen[1] && !two_lanes_left) || (full_seen[0] && no_lane_left);

  // --------------------------------------------------------------------------
  // Lane queues
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [47:0] incoming;
    logic        take;
    logic        send;
    logic        head_load;
    logic        second_load;
    logic        head_clk;
    logic        second_clk;

    always_comb begin
      incoming = '0;
      for (int i = 0; i < FILTERS; i++) begin
        incoming = incoming | (fifo_head[48*i +: 48] & {48{pick[lane][i]}});
      end
    end

    assign take = |pick[lane];
    assign send = queue_count[lane][0] && lane_ready[lane];

    // Ready drives the head load directly, one mux ahead of the lane
    // registers, so a record is neither lost nor sent twice.
    assign head_load   = send || (take && !queue_count[lane][0]);
    assign second_load = take && queue_count[lane][0] && !send;

    psf_clock_gate u_head_gate (
      .clk     (clk),
      .enable  (head_load),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    psf_clock_gate u_second_gate (
      .clk     (clk),
      .enable  (second_load),
      .scan_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge head_clk) begin
      queue_head[lane] <= queue_count[lane][1] ? queue_second[lane] : incoming;
    end

    always_ff @(posedge second_clk) begin
      queue_second[lane] <= incoming;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_count[lane] <= 2'b00;
      end else if (take && !send) begin
        queue_count[lane] <= {queue_count[lane][0], 1'b1};
      end else if (send && !take) begin
        queue_count[lane] <= {1'b0, queue_count[lane][1]};
      end
    end
  end

  assign lane0_valid = queue_count[0][0];
  assign lane0_data  = queue_head[0];
  assign lane1_valid = queue_count[1][0];
  assign lane1_data  = queue_head[1];

  assign active = queue_count[0][0] || queue_count[1][0];

endmodule
