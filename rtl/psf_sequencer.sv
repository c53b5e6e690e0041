// ----------------------------------------------------------------------------
// psf_sequencer.sv  Home cell walk and half-shell read schedule
// ----------------------------------------------------------------------------

module psf_sequencer #(
  parameter int HOME_ATOMS = 4,
  parameter int INDEX_BITS = $clog2(HOME_ATOMS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  hold,
  input  logic                  start,
  input  logic [3:0]            region,
  input  logic [4:0]            home_first,
  input  logic [4:0]            home_last,
  input  logic [32*7-1:0]       counts,
  input  logic [31:0]           occupied,
  output logic                  running,
  output logic                  stall,
  output logic                  bank_addr0_valid,
  output logic [2:0]            bank_addr0_bank,
  output logic [7:0]            bank_addr0_word,
  output logic [4:0]            bank_addr0_cell,
  output logic [5:0]            bank_addr0_offset,
  output logic                  bank_addr0_home,
  output logic                  bank_addr0_load,
  output logic                  bank_addr0_capture,
  output logic [INDEX_BITS-1:0] bank_addr0_index,
  output logic                  bank_addr0_switch,
  output logic                  bank_addr1_valid,
  output logic [2:0]            bank_addr1_bank,
  output logic [7:0]            bank_addr1_word,
  output logic [4:0]            bank_addr1_cell,
  output logic [5:0]            bank_addr1_offset
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int ENTRIES = 13;
  localparam int SLOTS   = 4;

  // Offsets {dz, dy, dx} of list positions 13 down to 1, two's complement
  localparam logic [ENTRIES*6-1:0] NEIGHBOR_OFFSETS = {
    6'b00_00_01,
    6'b01_11_00,
    6'b00_01_00,
    6'b01_01_00,
    6'b01_00_00,
    6'b01_00_11,
    6'b01_00_01,
    6'b00_01_01,
    6'b00_01_11,
    6'b01_01_01,
    6'b01_01_11,
    6'b01_11_01,
    6'b01_11_11
  };

  typedef enum logic [1:0] {
    IDLE,
    FIND,
    BUILD,
    BATCH
  } state_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [3:0] first_entry(input logic [ENTRIES-1:0] mask);
    first_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (mask[e]) begin
        first_entry = 4'(e);
      end
    end
  endfunction

  function automatic logic [3:0] last_entry(input logic [ENTRIES-1:0] mask);
    last_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (mask[e]) begin
        last_entry = 4'(e);
      end
    end
  endfunction

  function automatic logic [4:0] first_cell(input logic [31:0] mask);
    first_cell = '0;
    for (int c = 31; c >= 0; c--) begin
      if (mask[c]) begin
        first_cell = 5'(c);
      end
    end
  endfunction

  // Signed unit offset times a coordinate stride, modulo 32
  function automatic logic [4:0] scaled(input logic [1:0] offset, input logic [4:0] stride);
    scaled = ({5{offset[0]}} & stride) ^ {5{offset[1]}};
    scaled = scaled + 5'(offset[1]);
  endfunction

  // Cell index step of a neighbor offset {dz, dy, dx}, modulo 32
  function automatic logic [4:0] neighbor_step(input logic [5:0] offset, input logic [4:0] y_stride, input logic [4:0] z_stride);
    neighbor_step = scaled(offset[1:0], 5'd1) + scaled(offset[3:2], y_stride) + scaled(offset[5:4], z_stride);
  endfunction

  // ==========================================================================
  // Region shape
  // ==========================================================================

  // Bit 0 of x, y and z sits at cell index bits 0, y_step and z_step. Those
  // three bits give the bank, and the two remaining bits, in order, give the
  // cell's place within its bank.
  logic [4:0] y_step;
  logic [4:0] z_step;
  logic [4:0] x_mask;
  logic [4:0] y_mask;
  logic [4:0] z_mask;
  logic [4:0] in_bank_mask;
  logic [4:0] in_bank_low;

  assign y_step       = 5'd1 << region[1:0];
  assign z_step       = 5'd1 << ({1'b0, region[1:0]} + {1'b0, region[3:2]});
  assign x_mask       = y_step - 5'd1;
  assign y_mask       = z_step - y_step;
  assign z_mask       = ~(z_step - 5'd1);
  assign in_bank_mask = ~(5'd1 | y_step | z_step);
  assign in_bank_low  = in_bank_mask & (~in_bank_mask + 5'd1);

  function automatic logic [2:0] cell_bank(input logic [4:0] index, input logic [4:0] y_bit, input logic [4:0] z_bit);
    cell_bank = {|(index & z_bit), |(index & y_bit), index[0]};
  endfunction

  function automatic logic [1:0] cell_in_bank(input logic [4:0] index, input logic [4:0] keep, input logic [4:0] keep_low);
    cell_in_bank = {|(index & keep & ~keep_low), |(index & keep_low)};
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  state_t                  state;
  logic [5:0]              home_cursor;
  logic [4:0]              home_cell;
  logic [6:0]              home_count;
  logic [6:0]              capture_base;
  logic                    next_exists;
  logic                    next_has_home;
  logic [3:0]              build_entry;
  logic [5:0]              build_offset;
  logic [4:0]              build_step;
  logic                    load_active;
  logic [INDEX_BITS-1:0]   load_cursor;
  logic                    batch_first;
  logic [2:0]              phase [2];

  // Cell list of the current home cell, list positions 1 to 13
  logic [ENTRIES-1:0]      entry_present;
  logic [4:0]              entry_cell [ENTRIES];
  logic [1:0]              entry_in_bank [ENTRIES];
  logic [2:0]              entry_bank [ENTRIES];
  logic [5:0]              entry_last [ENTRIES];

  // Open cells: slots 0 and 1 belong to stream 0, slots 2 and 3 to stream 1
  logic [SLOTS-1:0]        slot_open;
  logic [7:0]              reads_left [2];
  logic [SLOTS-1:0]        slot_home;
  logic [4:0]              slot_cell [SLOTS];
  logic [1:0]              slot_in_bank [SLOTS];
  logic [2:0]              slot_bank [SLOTS];
  logic [5:0]              slot_offset [SLOTS];
  logic [5:0]              slot_cursor [SLOTS];
  logic [ENTRIES-1:0]      unclaimed;

  // ==========================================================================
  // Home cell search
  // ==========================================================================

  logic [31:0] candidate;
  logic        home_found;
  logic [4:0]  next_home;
  logic [6:0]  next_count;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      candidate[c] = occupied[c] && (6'(c) >= home_cursor) && (5'(c) <= home_last);
    end
  end

  assign home_found = |candidate;
  assign next_home  = first_cell(candidate);
  assign next_count = counts[7*next_home +: 7];

  // ==========================================================================
  // Cell list build, one entry per cycle
  // ==========================================================================

  logic [2:0] home_bank;
  logic [1:0] home_in_bank;
  logic       build_inside;
  logic [4:0] build_cell;
  logic [6:0] build_count;
  logic       build_present;

  assign home_bank    = cell_bank(home_cell, y_step, z_step);
  assign home_in_bank = cell_in_bank(home_cell, in_bank_mask, in_bank_low);

  assign build_inside = !(build_offset[1:0] == 2'b11 && (home_cell & x_mask) == 5'd0)
                     && !(build_offset[1:0] == 2'b01 && (home_cell & x_mask) == x_mask)
                     && !(build_offset[3:2] == 2'b11 && (home_cell & y_mask) == 5'd0)
                     && !(build_offset[3:2] == 2'b01 && (home_cell & y_mask) == y_mask)
                     && !(build_offset[5:4] == 2'b01 && (home_cell & z_mask) == z_mask);

  assign build_cell    = home_cell + build_step;
  assign build_count   = counts[7*build_cell +: 7];
  assign build_present = build_inside && build_count != 7'd0;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       entry_clk;
    logic       present;
    logic [4:0] index;
    logic [1:0] in_bank;
    logic [2:0] bank;
    logic [5:0] last;

    psf_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (!hold && state == BUILD && build_entry == 4'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      present <= build_present;
      index   <= build_cell;
      in_bank <= cell_in_bank(build_cell, in_bank_mask, in_bank_low);
      bank    <= cell_bank(build_cell, y_step, z_step);
      last    <= 6'(build_count - 7'd1);
    end

    assign entry_present[e] = present;
    assign entry_cell[e]    = index;
    assign entry_in_bank[e] = in_bank;
    assign entry_bank[e]    = bank;
    assign entry_last[e]    = last;
  end

  // ==========================================================================
  // Batch start
  // ==========================================================================

  // Opening order: stream 0, stream 1, stream 0, stream 1. Stream 0's first
  // cell is the home entry when the batch has one. The first two and last two
  // present entries and their number are registered during the list build.
  logic [3:0]         list_first;
  logic [3:0]         list_second;
  logic [3:0]         list_last;
  logic [3:0]         list_second_last;
  logic [3:0]         list_size;
  logic               list_one;
  logic               list_two;
  logic               list_three;
  logic               list_four;
  logic [ENTRIES-1:0] opened;

  assign list_one   = list_size >= 4'd1;
  assign list_two   = list_size >= 4'd2;
  assign list_three = list_size >= 4'd3;
  assign list_four  = list_size >= 4'd4;

  assign opened = (ENTRIES'(1) << list_first)
                | (ENTRIES'(1) << list_last)
                | (ENTRIES'(!next_has_home && list_three) << list_second)
                | (ENTRIES'(next_has_home ? list_three : list_four) << list_second_last);

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [1:0]         request;
  logic [1:0]         pick_second;
  logic [1:0]         issue;
  logic [1:0]         closing;
  logic [1:0]         older_second;
  logic [1:0]         room;
  logic [1:0]         empty;
  logic [1:0]         want;
  logic               lighter;
  logic [1:0]         take;
  logic [1:0]         load_second;
  logic [SLOTS-1:0]   slot_take;
  logic [1:0]         stream_done;
  logic [SLOTS-1:0]   picked;
  logic [SLOTS-1:0]   slot_at_last;
  logic [2:0]         read_bank [2];
  logic [1:0]         read_in_bank [2];
  logic [4:0]         read_cell [2];
  logic [5:0]         read_offset [2];
  logic [5:0]         read_cursor [2];
  logic               read_home;
  logic [3:0]         bank_match;
  logic               conflict;
  logic [3:0]         front;
  logic [3:0]         back;
  logic               single;
  logic               batch_end;
  logic               start_batch;
  logic [6:0]         capture_offset;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      request[s]      = state == BATCH && (slot_open[2*s] || slot_open[2*s+1]);
      pick_second[s]  = slot_open[2*s+1] && (!slot_open[2*s] || (slot_home[2*s] ? phase[s] != 3'd0 : phase[s][0] ^ older_second[s]));
      read_bank[s]    = slot_bank[2*s + int'(pick_second[s])];
      read_in_bank[s] = slot_in_bank[2*s + int'(pick_second[s])];
      read_cell[s]    = slot_cell[2*s + int'(pick_second[s])];
      read_offset[s]  = slot_offset[2*s + int'(pick_second[s])];
      read_cursor[s]  = slot_cursor[2*s + int'(pick_second[s])];
    end
  end

  assign read_home = slot_home[0] && !pick_second[0];

  // Stream 1 waits when both streams address one bank. The four bank
  // comparisons do not wait for the picks.
  assign bank_match[0] = slot_bank[0] == slot_bank[2];
  assign bank_match[1] = slot_bank[0] == slot_bank[3];
  assign bank_match[2] = slot_bank[1] == slot_bank[2];
  assign bank_match[3] = slot_bank[1] == slot_bank[3];

  assign conflict = request[0] && request[1] && bank_match[{pick_second[0], pick_second[1]}];
  assign issue[0] = request[0];
  assign issue[1] = request[1] && !conflict;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      closing[s]    = issue[s] && slot_at_last[2*s + int'(pick_second[s])];
      picked[2*s]   = issue[s] && !pick_second[s];
      picked[2*s+1] = issue[s] && pick_second[s];
    end
  end

  // Open cells per stream
  logic [1:0] one_open;
  logic [1:0] none_open;
  logic [1:0] open_at_last;
  logic [2:0] open_bank [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      one_open[s]     = slot_open[2*s] != slot_open[2*s+1];
      none_open[s]    = !(slot_open[2*s] || slot_open[2*s+1]);
      open_at_last[s] = slot_open[2*s] ? slot_at_last[2*s] : slot_at_last[2*s+1];
      open_bank[s]    = slot_open[2*s] ? slot_bank[2*s] : slot_bank[2*s+1];
    end
  end

  // Cell take
  assign front   = first_entry(unclaimed);
  assign back    = last_entry(unclaimed);
  assign single  = front == back;
  assign lighter = reads_left[0] <= reads_left[1];

  // Room and emptiness count this cycle's closing cell, while the balance
  // uses the reads left at the start of the cycle. Stream 0 wins a tie and
  // the last cell.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      room[s]  = !(slot_open[2*s] && slot_open[2*s+1]) || closing[s];
      empty[s] = none_open[s] || (one_open[s] && closing[s]);
    end
  end

  assign want[0] = room[0] && (empty[0] || lighter);
  assign want[1] = room[1] && (empty[1] || !lighter);
  assign take[0] = want[0] && |unclaimed;
  assign take[1] = want[1] && |unclaimed && !(single && take[0]);

  // A take refills the closing slot, or else the empty one. A stream that
  // declined a cell can take one later, so the empty slot need not be the
  // one that closed last.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      load_second[s]   = closing[s] ? pick_second[s] : slot_open[2*s];
      slot_take[2*s]   = take[s] && !load_second[s];
      slot_take[2*s+1] = take[s] && load_second[s];
    end
  end

  // The batch ends when no cell is left and each stream issues the last read
  // of its only open cell, or has none. With one open cell per stream the
  // picks are fixed, so this needs no issue logic.
  logic final_conflict;

  assign final_conflict = one_open[0] && open_bank[0] == open_bank[1];
  assign stream_done[0] = none_open[0] || (one_open[0] && open_at_last[0]);
  assign stream_done[1] = none_open[1] || (one_open[1] && open_at_last[1] && !final_conflict);
  assign batch_end      = state == BATCH && unclaimed == '0 && stream_done[0] && stream_done[1];
  assign start_batch = batch_end && next_exists;

  assign capture_offset = {1'b0, read_cursor[0]} - capture_base;

  // ==========================================================================
  // Open cell registers
  // ==========================================================================

  // Contents for a batch start and for a take are looked up from registered
  // indices, so the late start and take decisions only pick among them.
  logic [SLOTS-1:0] start_open;
  logic [3:0]       start_entry [SLOTS];
  logic [SLOTS-1:0] start_home;
  logic [4:0]       start_cell [SLOTS];
  logic [1:0]       start_in_bank [SLOTS];
  logic [2:0]       start_bank [SLOTS];
  logic [5:0]       start_offset [SLOTS];
  logic [5:0]       start_cursor [SLOTS];
  logic [5:0]       start_last [SLOTS];
  logic [SLOTS-1:0] start_at_last;
  logic [6:0]       start_reads [SLOTS];
  logic [7:0]       start_left [2];
  logic [3:0]       take_entry [2];

  assign start_open[0]  = next_has_home || list_one;
  assign start_open[1]  = next_has_home ? list_two : list_three;
  assign start_open[2]  = next_has_home ? list_one : list_two;
  assign start_open[3]  = next_has_home ? list_three : list_four;
  assign start_entry[0] = list_first;
  assign start_entry[1] = next_has_home ? list_first : list_second;
  assign start_entry[2] = list_last;
  assign start_entry[3] = list_second_last;
  assign take_entry[0]  = front;
  assign take_entry[1]  = back;

  // Slot 0 opens the home entry when the batch has one.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      start_home[k]    = 1'b0;
      start_cell[k]    = entry_cell[start_entry[k]];
      start_in_bank[k] = entry_in_bank[start_entry[k]];
      start_bank[k]    = entry_bank[start_entry[k]];
      start_offset[k]  = NEIGHBOR_OFFSETS[6*start_entry[k] +: 6];
      start_cursor[k]  = '0;
      start_last[k]    = entry_last[start_entry[k]];
      start_at_last[k] = entry_last[start_entry[k]] == 6'd0;
    end
    if (next_has_home) begin
      start_home[0]    = 1'b1;
      start_cell[0]    = home_cell;
      start_in_bank[0] = home_in_bank;
      start_bank[0]    = home_bank;
      start_offset[0]  = '0;
      start_cursor[0]  = 6'(capture_base + 7'd1);
      start_last[0]    = 6'(home_count - 7'd1);
      start_at_last[0] = capture_base + 7'd2 == home_count;
    end
    for (int k = 0; k < SLOTS; k++) begin
      start_reads[k] = start_open[k] ? 7'(start_last[k]) - 7'(start_cursor[k]) + 7'd1 : '0;
    end
  end

  assign start_left[0] = 8'(start_reads[0]) + 8'(start_reads[1]);
  assign start_left[1] = 8'(start_reads[2]) + 8'(start_reads[3]);

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    localparam int STREAM = k / 2;

    logic       slot_clk;
    logic       home;
    logic [4:0] index;
    logic [1:0] in_bank;
    logic [2:0] bank;
    logic [5:0] offset;
    logic [5:0] cursor;
    logic [5:0] last;
    logic       at_last;

    psf_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (!hold && (start_batch || picked[k] || slot_take[k])),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (start_batch) begin
        home    <= start_home[k];
        index   <= start_cell[k];
        in_bank <= start_in_bank[k];
        bank    <= start_bank[k];
        offset  <= start_offset[k];
        cursor  <= start_cursor[k];
        last    <= start_last[k];
        at_last <= start_at_last[k];
      end else if (slot_take[k]) begin
        home    <= 1'b0;
        index   <= entry_cell[take_entry[STREAM]];
        in_bank <= entry_in_bank[take_entry[STREAM]];
        bank    <= entry_bank[take_entry[STREAM]];
        offset  <= NEIGHBOR_OFFSETS[6*take_entry[STREAM] +: 6];
        cursor  <= '0;
        last    <= entry_last[take_entry[STREAM]];
        at_last <= entry_last[take_entry[STREAM]] == 6'd0;
      end else begin
        cursor  <= cursor + 6'd1;
        at_last <= cursor + 6'd1 == last;
      end
    end

    assign slot_home[k]    = home;
    assign slot_cell[k]    = index;
    assign slot_in_bank[k] = in_bank;
    assign slot_bank[k]    = bank;
    assign slot_offset[k]  = offset;
    assign slot_cursor[k]  = cursor;
    assign slot_at_last[k] = at_last;
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      load_active <= 1'b0;
      slot_open   <= '0;
      unclaimed   <= '0;
    end else if (!hold) begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= FIND;
          end
        end
        FIND: begin
          if (home_found) begin
            state <= BUILD;
          end else begin
            state <= IDLE;
          end
        end
        BUILD: begin
          if (build_entry == 4'(ENTRIES - 1)) begin
            state <= BATCH;
          end
        end
        BATCH: begin
          if (batch_end && !next_exists) begin
            state <= FIND;
          end
        end
      endcase

      // The sweep holds at most five reads and always ends within the
      // thirteen cycles of the list build.
      if (state == FIND) begin
        load_active <= home_found;
      end else if (load_cursor == INDEX_BITS'(HOME_ATOMS - 1) || 7'(load_cursor) == home_count - 7'd1) begin
        load_active <= 1'b0;
      end

      for (int k = 0; k < SLOTS; k++) begin
        if (start_batch) begin
          slot_open[k] <= start_open[k];
        end else if (slot_take[k]) begin
          slot_open[k] <= 1'b1;
        end else if (picked[k] && closing[k/2]) begin
          slot_open[k] <= 1'b0;
        end
      end

      if (start_batch) begin
        unclaimed <= entry_present & ~opened;
      end else begin
        unclaimed <= unclaimed & ~(take[0] ? ENTRIES'(1) << front : '0) & ~(take[1] ? ENTRIES'(1) << back : '0);
      end
    end
  end

  // ==========================================================================
  // Walk registers
  // ==========================================================================

  logic walk_clk;

  psf_clock_gate u_walk_gate (
    .clk     (clk),
    .enable  (!hold && ((state == IDLE && start) || state == FIND || state == BUILD || start_batch)),
    .scan_en (scan_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    case (state)
      IDLE: begin
        home_cursor <= {1'b0, home_first};
      end
      FIND: begin
        home_cell    <= next_home;
        home_count   <= next_count;
        home_cursor  <= {1'b0, next_home} + 6'd1;
        capture_base <= '0;
        list_size    <= '0;
        build_entry  <= '0;
        build_offset <= NEIGHBOR_OFFSETS[5:0];
        build_step   <= neighbor_step(NEIGHBOR_OFFSETS[5:0], y_step, z_step);
        load_cursor  <= '0;
      end
      BUILD: begin
        build_entry   <= build_entry + 4'd1;
        load_cursor   <= load_cursor + INDEX_BITS'(1);
        next_exists   <= capture_base < home_count;
        next_has_home <= capture_base + 7'd1 < home_count;

        if (build_present) begin
          if (list_size == 4'd0) begin
            list_first <= build_entry;
          end
          if (list_size == 4'd1) begin
            list_second <= build_entry;
          end
          list_last        <= build_entry;
          list_second_last <= list_last;
          list_size        <= list_size + 4'd1;
        end

        // The next entry's offset and index step are registered one cycle
        // ahead, which keeps the stride additions off the count lookup.
        if (build_entry != 4'(ENTRIES - 1)) begin
          build_offset <= NEIGHBOR_OFFSETS[6*(build_entry + 4'd1) +: 6];
          build_step   <= neighbor_step(NEIGHBOR_OFFSETS[6*(build_entry + 4'd1) +: 6], y_step, z_step);
        end
      end
      BATCH: begin
        capture_base  <= capture_base + 7'(HOME_ATOMS);
        next_exists   <= capture_base + 7'(HOME_ATOMS) < home_count;
        next_has_home <= capture_base + 7'(HOME_ATOMS + 1) < home_count;
      end
    endcase
  end

  // Reads left per stream. The sums after a take are formed ahead of the
  // take decision, which then only selects one.
  logic [7:0] left_taken [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      left_taken[s] = reads_left[s] + 8'(entry_last[take_entry[s]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int s = 0; s < 2; s++) begin
        if (start_batch) begin
          reads_left[s] <= start_left[s];
        end else if (take[s]) begin
          reads_left[s] <= issue[s] ? left_taken[s] : left_taken[s] + 8'd1;
        end else if (issue[s]) begin
          reads_left[s] <= reads_left[s] - 8'd1;
        end
      end
    end
  end

  // Interleave state
  always_ff @(posedge clk) begin
    if (!hold) begin
      batch_first <= start_batch;

      for (int s = 0; s < 2; s++) begin
        if (start_batch) begin
          phase[s] <= '0;
        end else if (issue[s]) begin
          phase[s] <= phase[s] + 3'd1;
        end
      end

      // The older of two open cells leads the alternation.
      for (int s = 0; s < 2; s++) begin
        if (start_batch) begin
          older_second[s] <= 1'b0;
        end else if (take[s]) begin
          older_second[s] <= !load_second[s];
        end
      end
    end
  end

  // ==========================================================================
  // Bank address registers (pipeline edge 0)
  // ==========================================================================

  logic bank_addr0_clk;
  logic bank_addr1_clk;
  logic load_issue;

  assign load_issue = load_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_addr0_valid <= 1'b0;
      bank_addr1_valid <= 1'b0;
    end else if (!hold) begin
      bank_addr0_valid <= issue[0] || load_issue;
      bank_addr1_valid <= issue[1];
    end
  end

  psf_clock_gate u_bank_addr0_gate (
    .clk     (clk),
    .enable  (!hold && (issue[0] || load_issue)),
    .scan_en (scan_en),
    .gclk    (bank_addr0_clk)
  );

  always_ff @(posedge bank_addr0_clk) begin
    if (load_issue) begin
      bank_addr0_bank    <= home_bank;
      bank_addr0_word    <= {home_in_bank, 6'(load_cursor)};
      bank_addr0_cell    <= home_cell;
      bank_addr0_offset  <= '0;
      bank_addr0_home    <= 1'b1;
      bank_addr0_load    <= 1'b1;
      bank_addr0_capture <= 1'b1;
      bank_addr0_index   <= load_cursor;
      bank_addr0_switch  <= 1'b0;
    end else begin
      bank_addr0_bank    <= read_bank[0];
      bank_addr0_word    <= {read_in_bank[0], read_cursor[0]};
      bank_addr0_cell    <= read_cell[0];
      bank_addr0_offset  <= read_offset[0];
      bank_addr0_home    <= read_home;
      bank_addr0_load    <= 1'b0;
      bank_addr0_capture <= read_home && capture_offset < 7'(HOME_ATOMS);
      bank_addr0_index   <= capture_offset[INDEX_BITS-1:0];
      bank_addr0_switch  <= batch_first;
    end
  end

  psf_clock_gate u_bank_addr1_gate (
    .clk     (clk),
    .enable  (!hold && issue[1]),
    .scan_en (scan_en),
    .gclk    (bank_addr1_clk)
  );

  always_ff @(posedge bank_addr1_clk) begin
    bank_addr1_bank   <= read_bank[1];
    bank_addr1_word   <= {read_in_bank[1], read_cursor[1]};
    bank_addr1_cell   <= read_cell[1];
    bank_addr1_offset <= read_offset[1];
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign running = state != IDLE || bank_addr0_valid || bank_addr1_valid;
  assign stall   = conflict && !hold;

endmodule
