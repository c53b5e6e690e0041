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

  // Both functions below count set bits in trees rather than in a chain
  // through every FIFO, so that a choice takes log2(FILTERS) levels.

  // At least one, two and three set bits
  function automatic logic [2:0] count_all(input logic [FILTERS-1:0] request);
    logic [FILTERS-1:0] one;
    logic [FILTERS-1:0] two;
    logic [FILTERS-1:0] three;
    one   = request;
    two   = '0;
    three = '0;
    for (int span = 1; span < FILTERS; span = span * 2) begin
      for (int i = 0; i + span < FILTERS; i = i + 2 * span) begin
        three[i] = three[i] | three[i+span] | two[i] & one[i+span] | one[i] & two[i+span];
        two[i]   = two[i] | two[i+span] | one[i] & one[i+span];
        one[i]   = one[i] | one[i+span];
      end
    end
    count_all = {three[0], two[0], one[0]};
  endfunction

  // First and second set bit, lowest index first, returned as {second, first}
  function automatic logic [4*FILTERS-1:0] first_two(input logic [2*FILTERS-1:0] request);
    logic [2*FILTERS-1:0] one;
    logic [2*FILTERS-1:0] two;
    logic [2*FILTERS-1:0] one_next;
    logic [2*FILTERS-1:0] two_next;
    one = request;
    two = '0;
    for (int span = 1; span < 2 * FILTERS; span = span * 2) begin
      one_next = one;
      two_next = two;
      for (int i = span; i < 2 * FILTERS; i++) begin
        one_next[i] = one[i] | one[i-span];
        two_next[i] = two[i] | two[i-span] | one[i] & one[i-span];
      end
      one = one_next;
      two = two_next;
    end
    // Bit i of one and two now counts request[i:0]
    first_two = {request & (one << 1) & ~(two << 1), request & ~(one << 1)};
  endfunction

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

  // The turn steps through the FIFOs and stays on one that holds records
  // until it is popped. Full FIFOs are served first, so two FIFOs that stay
  // full could take both lanes for as long as their filters pass. The FIFO
  // at the turn therefore goes first of all once it has waited WAIT_LIMIT
  // cycles, at the cost of a hold cycle. It cannot be empty then, because
  // it has not been popped since it was found holding records.
  localparam int WAIT_LIMIT = 7;

  logic [FILTERS-1:0] from_turn;
  logic [FILTERS-1:0] turn;
  logic [FILTERS-1:0] urgent_turn;
  logic               urgent;
  logic [2:0]         turn_wait;

  // Groups in order of service: the urgent FIFO, the other full FIFOs
  // lowest index first, then the other FIFOs in order from the turn.
  // Without urgency urgent_turn is zero and full_other is every full FIFO.
  logic [FILTERS-1:0]        full_other;
  logic [FILTERS-1:0]        partly_filled;
  logic [4*FILTERS-1:0]      full_order;
  logic [1:0][FILTERS-1:0]   full_first;
  logic [4*FILTERS-1:0]      partly_order;
  logic [1:0][FILTERS-1:0]   partly_first;
  logic [2:0]                full_other_count;

  assign full_other    = fifo_full & ~urgent_turn;
  assign partly_filled = fifo_not_empty & ~fifo_full & ~urgent_turn;

  assign full_other_count = count_all(full_other);

  // The full FIFOs need no rotation, because any full FIFO left unpopped
  // raises hold and stops further pushes until every full FIFO is served.
  assign full_order   = first_two({{FILTERS{1'b0}}, full_other});
  assign full_first   = {full_order[2*FILTERS +: FILTERS], full_order[0 +: FILTERS]};

  assign partly_order = first_two({partly_filled & ~from_turn, partly_filled & from_turn});
  assign partly_first = {partly_order[3*FILTERS +: FILTERS] | partly_order[2*FILTERS +: FILTERS],
                         partly_order[FILTERS +: FILTERS] | partly_order[0 +: FILTERS]};

  // The two leading candidates, which are always two different FIFOs
  logic [FILTERS-1:0] first_fifo;
  logic [FILTERS-1:0] second_fifo;

  always_comb begin
    if (urgent) begin
      first_fifo  = urgent_turn;
      second_fifo = full_other_count[0] ? full_first[0] : partly_first[0];
    end else if (full_other_count[0]) begin
      first_fifo  = full_first[0];
      second_fifo = full_other_count[1] ? full_first[1] : partly_first[0];
    end else begin
      first_fifo  = partly_first[0];
      second_fifo = partly_first[1];
    end
  end

  // Lane picks. Lane 1 takes the first candidate when lane 0 has no room.
  logic [1:0][FILTERS-1:0] pick;

  assign pick[0] = room[0] ? first_fifo : '0;
  assign pick[1] = !room[1] ? '0 : room[0] ? second_fifo : first_fifo;

  assign fifo_pop = pick[0] | pick[1];

  // Turn
  logic turn_waiting;

  assign turn         = from_turn & ~(from_turn << 1);
  assign turn_waiting = |(turn & fifo_not_empty & ~fifo_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      from_turn   <= '1;
      urgent_turn <= '0;
      urgent      <= 1'b0;
      turn_wait   <= '0;
    end else if (turn_waiting) begin
      if (turn_wait == 3'(WAIT_LIMIT - 1)) begin
        urgent_turn <= turn;
        urgent      <= 1'b1;
      end
      if (turn_wait != 3'(WAIT_LIMIT)) begin
        turn_wait <= turn_wait + 3'd1;
      end
    end else begin
      from_turn   <= (from_turn << 1) | {FILTERS{turn[FILTERS-1]}};
      urgent_turn <= '0;
      urgent      <= 1'b0;
      turn_wait   <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Hold
  // --------------------------------------------------------------------------

  // A full FIFO stays unpopped exactly when the full FIFOs outnumber the
  // lanes left to them. The urgent FIFO goes first, so when it is not full
  // it takes one lane from them. Counting keeps the picks off this path,
  // which reaches every pipeline clock gate and every bank.
  logic [2:0] all_full_count;
  logic       urgent_partly;

  assign all_full_count = count_all(fifo_full);
  assign urgent_partly  = urgent && !(|(urgent_turn & fifo_full));

  always_comb begin
    if (!(room[0] || room[1])) begin
      hold = all_full_count[0];
    end else if (room[0] && room[1]) begin
      hold = urgent_partly ? all_full_count[1] : all_full_count[2];
    end else begin
      hold = urgent_partly ? all_full_count[0] : all_full_count[1];
    end
  end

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
