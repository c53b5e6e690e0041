// ----------------------------------------------------------------------------
// psf_tb.sv  Self-checking top-level testbench of psf
// ----------------------------------------------------------------------------

module psf_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [5:0] CONTROL      = 6'h00;
  localparam logic [5:0] STATUS       = 6'h01;
  localparam logic [5:0] REGION       = 6'h02;
  localparam logic [5:0] HOME_RANGE   = 6'h03;
  localparam logic [5:0] CUTOFF_LO    = 6'h04;
  localparam logic [5:0] CUTOFF_HI    = 6'h05;
  localparam logic [5:0] STALL_CYCLES = 6'h08;
  localparam logic [5:0] HOLD_CYCLES  = 6'h09;
  localparam logic [5:0] PAIR_COUNT   = 6'h0A;

  localparam logic [31:0] START       = 32'h1;
  localparam logic [31:0] CLEAR       = 32'h2;
  localparam logic [31:0] BUSY        = 32'h1;
  localparam logic [31:0] DONE        = 32'h2;
  localparam logic [31:0] WERR        = 32'h4;
  localparam logic [31:0] IMPORT_OPEN = 32'h8;

  localparam logic [31:0] REGION_RESET     = 32'h0000_001A;
  localparam logic [31:0] HOME_RANGE_RESET = 32'h0000_1F00;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  localparam int     ACK_TIMEOUT    = 2000;     // configuration clocks
  localparam int     IMPORT_TIMEOUT = 20000;    // core clocks without a beat taken
  localparam int     POLL_LIMIT     = 4000;     // STATUS reads while waiting for BUSY low
  localparam int     PRINT_LIMIT    = 40;
  localparam longint WATCHDOG       = 400000;   // core clocks per run

  // A run lasts its schedule, plus the cycles held by backpressure, plus a
  // fixed overhead. The overhead covers the START decode, the pipeline of
  // at most 11 cycles, the merge, the lane queue and the BUSY update. The
  // lower end is below zero so that a load sweep overlapped with the first
  // batch still passes.
  localparam int OVERHEAD_MIN = -8;
  localparam int OVERHEAD_MAX = 40;

  localparam logic [31:0] CASE_MAGIC        = 32'h5053_4643;
  localparam logic [31:0] FLAG_CHECK_CYCLES = 32'h1;
  localparam logic [31:0] FLAG_NO_HOLD      = 32'h2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURST  = 2;
  localparam int READY_NEVER  = 3;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          cfg_clk;
  logic          cfg_rst_n;
  logic          imp_valid;
  logic          imp_ready;
  logic [127:0]  imp_data;
  logic          csr_req;
  logic          csr_we;
  logic [5:0]    csr_addr;
  logic [31:0]   csr_wdata;
  logic          csr_ack;
  logic [31:0]   csr_rdata;
  logic          lane0_valid;
  logic          lane0_ready;
  logic [47:0]   lane0_data;
  logic          lane1_valid;
  logic          lane1_ready;
  logic [47:0]   lane1_data;
  logic          fret_in_valid;
  logic [255:0]  fret_in_data;
  logic          fret_out_valid;
  logic [255:0]  fret_out_data;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  psf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .imp_valid      (imp_valid),
    .imp_ready      (imp_ready),
    .imp_data       (imp_data),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .lane0_valid    (lane0_valid),
    .lane0_ready    (lane0_ready),
    .lane0_data     (lane0_data),
    .lane1_valid    (lane1_valid),
    .lane1_ready    (lane1_ready),
    .lane1_data     (lane1_data),
    .fret_in_valid  (fret_in_valid),
    .fret_in_data   (fret_in_data),
    .fret_out_valid (fret_out_valid),
    .fret_out_data  (fret_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name;
  int          errors;
  longint      cycle;
  real         core_period;

  bit          checks_live;
  bit          in_core_reset;
  bit          in_config_reset;
  bit          imp_closed_expected;
  bit          lanes_idle_expected;
  bit          ack_low_expected;
  longint      reset_assert_cycle;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string what);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("BENCH FAIL: %s (at %0.3f ns)", what, $realtime);
  endfunction

  function automatic void pass(input string what);
    $display("pass  %s", what);
  endfunction

  function automatic void check(input bit ok, input string what);
    if (ok)
      pass(what);
    else
      fail(what);
  endfunction

  function automatic void fatal(input string what);
    fail(what);
    $display("BENCH FAIL: %s stopped after %0d failed checks", test_name, errors);
    $finish;
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s had %0d failed checks", test_name, errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    real high;
    real low;
    core_period = 0.8888;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    low = core_period - high;
    clk = 1'b0;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // The configuration clock starts at an odd phase and each half period is
  // moved by up to 11 ps, so every phase against clk is visited.
  function automatic real jitter();
    return (real'($urandom_range(22)) - 11.0) / 1000.0;
  endfunction

  initial begin : config_clock
    cfg_clk = 1'b0;
    #(1.737);
    forever begin
      cfg_clk = 1'b1;
      #(2.5 + jitter());
      cfg_clk = 1'b0;
      #(2.5 + jitter());
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG)
      fatal($sformatf("watchdog: %0d core clocks", WATCHDOG));
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [79:0] case_words [0:16383];
  string       case_name;
  logic [31:0] case_region;
  logic [31:0] case_home_range;
  logic [31:0] case_cutoff_lo;
  logic [31:0] case_cutoff_hi;
  int          case_beats;
  int          case_records;
  logic [31:0] case_flags;
  int          case_cycles;
  int          case_stalls;

  task automatic load_case(input string name);
    for (int i = 0; i < 16384; i++)
      case_words[i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    if (case_words[0][31:0] != CASE_MAGIC)
      fatal($sformatf("case file tests/cases/%s.hex is missing or unreadable", name));
    case_name       = name;
    case_region     = case_words[1][31:0];
    case_home_range = case_words[2][31:0];
    case_cutoff_lo  = case_words[3][31:0];
    case_cutoff_hi  = case_words[4][31:0];
    case_beats      = int'(case_words[5][31:0]);
    case_records    = int'(case_words[6][31:0]);
    case_flags      = case_words[11][31:0];
    case_cycles     = int'(case_words[12][31:0]);
    case_stalls     = int'(case_words[13][31:0]);
    if (16 + case_beats + case_records > 16384)
      fatal($sformatf("case %s does not fit the bench memory", name));
  endtask

  function automatic logic [74:0] case_beat(input int index);
    return case_words[16 + index][74:0];
  endfunction

  function automatic logic [47:0] case_record(input int index);
    return case_words[16 + case_beats + index][47:0];
  endfunction

  // ==========================================================================
  // Pair lanes
  // ==========================================================================

  // Expected records: 1 while waiting, 2 once taken
  byte         expected [bit [47:0]];
  int          armed_records;
  logic [31:0] armed_flags;
  int          armed_cycles;
  int          armed_stalls;
  int          taken;
  int          ready_mode  [2];
  int          burst_left  [2];
  bit          burst_on    [2];
  bit          held_valid  [2];
  logic [47:0] held_data   [2];
  bit          lanes_stopped;

  task automatic arm_case();
    expected.delete();
    for (int i = 0; i < case_records; i++)
      expected[case_record(i)] = 1;
    armed_records = case_records;
    armed_flags   = case_flags;
    armed_cycles  = case_cycles;
    armed_stalls  = case_stalls;
    taken = 0;
    lanes_stopped = 1'b0;
  endtask

  task automatic arm_nothing();
    expected.delete();
    armed_records = 0;
    armed_flags   = '0;
    armed_cycles  = 0;
    armed_stalls  = 0;
    taken = 0;
    lanes_stopped = 1'b0;
  endtask

  function automatic int missing_records(input bit report);
    int missing = 0;
    foreach (expected[record]) begin
      if (expected[record] == 1) begin
        missing++;
        if (report && missing <= 4)
          $display("      missing record %012h", record);
      end
    end
    return missing;
  endfunction

  function automatic logic next_ready(input int lane);
    case (ready_mode[lane])
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return $urandom_range(1) == 1;
      READY_BURST: begin
        if (burst_left[lane] == 0) begin
          burst_on[lane] = !burst_on[lane];
          burst_left[lane] = $urandom_range(24, 1);
        end
        burst_left[lane]--;
        return burst_on[lane];
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic void watch_lane(input int lane, input logic valid, input logic ready, input logic [47:0] data);
    if (held_valid[lane] && !in_core_reset) begin
      if (!valid)
        fail($sformatf("lane %0d dropped record %012h while ready was low", lane, held_data[lane]));
      else if (data != held_data[lane])
        fail($sformatf("lane %0d changed held record %012h to %012h", lane, held_data[lane], data));
    end
    if (lanes_idle_expected && valid)
      fail($sformatf("lane %0d valid while no run is in progress", lane));
    if (valid && ready) begin
      if (!expected.exists(data))
        fail($sformatf("lane %0d record %012h is not in the expected set", lane, data));
      else if (expected[data] != 1)
        fail($sformatf("lane %0d record %012h taken twice", lane, data));
      else
        expected[data] = 2;
      taken++;
    end
    held_valid[lane] = valid && !ready;
    held_data[lane] = data;
  endfunction

  always @(posedge clk) begin
    if (checks_live) begin
      watch_lane(0, lane0_valid, lane0_ready, lane0_data);
      watch_lane(1, lane1_valid, lane1_ready, lane1_data);
    end
    if (!lane0_ready || !lane1_ready)
      lanes_stopped = 1'b1;
    lane0_ready <= next_ready(0);
    lane1_ready <= next_ready(1);
  end

  // ==========================================================================
  // Import port
  // ==========================================================================

  logic [74:0] beat_queue [$];
  bit          import_enable;
  int          import_gap;
  int          beats_taken;
  longint      imp_ready_low_cycle;

  function automatic logic [127:0] random_word128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge clk) begin
    logic beat_taken;
    logic [127:0] noise;
    beat_taken = imp_valid && imp_ready;
    noise = random_word128();
    if (checks_live) begin
      if (imp_ready && imp_closed_expected)
        fail("imp_ready high while the import port must be closed");
      if (!imp_ready && imp_ready_low_cycle < 0)
        imp_ready_low_cycle = cycle;
    end
    if (beat_taken) begin
      void'(beat_queue.pop_front());
      beats_taken++;
    end
    if (!imp_valid || beat_taken || !import_enable) begin
      if (import_enable && beat_queue.size() > 0 && $urandom_range(99) >= import_gap) begin
        imp_valid <= 1'b1;
        imp_data  <= {noise[127:75], beat_queue[0]};
      end else begin
        imp_valid <= 1'b0;
        imp_data  <= noise;
      end
    end
  end

  task automatic queue_case_beats(input int first, input int count);
    for (int i = first; i < first + count; i++)
      beat_queue.push_back(case_beat(i));
  endtask

  // The beat of the highest atom index of every cell, which restores the
  // cell counts and leaves every other slot to the memory
  task automatic queue_top_beats();
    int top_beat [32];
    int top_atom [32];
    logic [10:0] slot;
    for (int index = 0; index < 32; index++) begin
      top_beat[index] = -1;
      top_atom[index] = -1;
    end
    for (int i = 0; i < case_beats; i++) begin
      slot = case_beat(i)[74:64];
      if (int'(slot[5:0]) >= top_atom[slot[10:6]]) begin
        top_atom[slot[10:6]] = int'(slot[5:0]);
        top_beat[slot[10:6]] = i;
      end
    end
    for (int index = 0; index < 32; index++)
      if (top_beat[index] >= 0)
        beat_queue.push_back(case_beat(top_beat[index]));
  endtask

  task automatic wait_beats_taken(input string label);
    int idle = 0;
    int previous_count;
    previous_count = beats_taken;
    while (beat_queue.size() > 0) begin
      @(posedge clk);
      if (beats_taken != previous_count) begin
        previous_count = beats_taken;
        idle = 0;
      end else if (++idle > IMPORT_TIMEOUT) begin
        fatal($sformatf("%s: no import beat taken for %0d cycles", label, IMPORT_TIMEOUT));
      end
    end
    @(posedge clk);
  endtask

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  logic [256:0] fret_sent [2];
  longint       fret_edges;
  longint       fret_checked;
  longint       fret_checked_in_reset;

  always @(posedge clk) begin
    if (fret_edges >= 2) begin
      if ({fret_out_valid, fret_out_data} !== fret_sent[1])
        fail($sformatf("pass-through word %0d differs from the input two cycles earlier", fret_edges));
      fret_checked++;
      if (in_core_reset || in_config_reset)
        fret_checked_in_reset++;
    end
    fret_sent[1] = fret_sent[0];
    fret_sent[0] = {fret_in_valid, fret_in_data};
    fret_edges++;
    fret_in_valid <= $urandom_range(3) != 0;
    fret_in_data  <= {random_word128(), random_word128()};
  end

  // ==========================================================================
  // Control port master
  // ==========================================================================

  bit          master_active;
  longint      request_cycle;

  always @(posedge cfg_clk) begin
    if (!master_active && !csr_req) begin
      csr_we    <= 1'($urandom_range(1));
      csr_addr  <= 6'($urandom);
      csr_wdata <= $urandom;
    end
    if (checks_live && ack_low_expected && csr_ack)
      fail("csr_ack high during a configuration reset");
  end

  // The master's outputs change 100 ps after the configuration clock edge,
  // as a register output would, so the design samples them on the next edge.
  task automatic csr_raise(input logic write, input logic [5:0] address, input logic [31:0] data);
    master_active = 1'b1;
    @(posedge cfg_clk);
    #(0.1);
    csr_req   = 1'b1;
    csr_we    = write;
    csr_addr  = address;
    csr_wdata = data;
    request_cycle = cycle;
  endtask

  task automatic csr_wait_ack(output logic [31:0] data);
    int waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > ACK_TIMEOUT)
        fatal($sformatf("csr_ack did not rise within %0d configuration clocks", ACK_TIMEOUT));
    end while (csr_ack !== 1'b1);
    data = csr_rdata;
  endtask

  task automatic csr_drop();
    int waited = 0;
    #(0.1);
    csr_req = 1'b0;
    do begin
      @(posedge cfg_clk);
      if (++waited > ACK_TIMEOUT)
        fatal($sformatf("csr_ack did not fall within %0d configuration clocks", ACK_TIMEOUT));
    end while (csr_ack !== 1'b0);
    master_active = 1'b0;
  endtask

  task automatic csr_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    csr_raise(1'b1, address, data);
    csr_wait_ack(ignored);
    csr_drop();
  endtask

  task automatic csr_read(input logic [5:0] address, output logic [31:0] data);
    csr_raise(1'b0, address, 32'h0);
    csr_wait_ack(data);
    csr_drop();
  endtask

  function automatic string register_name(input logic [5:0] address);
    case (address)
      CONTROL:      return "CONTROL";
      STATUS:       return "STATUS";
      REGION:       return "REGION";
      HOME_RANGE:   return "HOME_RANGE";
      CUTOFF_LO:    return "CUTOFF_LO";
      CUTOFF_HI:    return "CUTOFF_HI";
      STALL_CYCLES: return "STALL_CYCLES";
      HOLD_CYCLES:  return "HOLD_CYCLES";
      PAIR_COUNT:   return "PAIR_COUNT";
      default:      return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  task automatic expect_register(input logic [5:0] address, input logic [31:0] wanted, input string label);
    logic [31:0] value;
    csr_read(address, value);
    check(value === wanted, $sformatf("%s: %s reads %08h, expected %08h", label, register_name(address), value, wanted));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets are asserted and released away from the clock edges. Port
  // checks start four clocks after assertion, by which time the two-flop
  // synchronizer and the registers behind it have acted.
  task automatic core_reset(input int length);
    @(posedge clk);
    #(core_period * 0.37);
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    reset_assert_cycle = cycle;
    repeat (4) @(posedge clk);
    imp_closed_expected = 1'b1;
    lanes_idle_expected = 1'b1;
    repeat (length - 4) @(posedge clk);
    #(core_period * 0.41);
    rst_n = 1'b1;
    fork
      begin
        repeat (4) @(posedge clk);
        in_core_reset = 1'b0;
      end
    join_none
  endtask

  task automatic config_reset(input int length);
    @(posedge cfg_clk);
    #(1.3);
    cfg_rst_n = 1'b0;
    in_config_reset = 1'b1;
    repeat (4) @(posedge cfg_clk);
    ack_low_expected = 1'b1;
    repeat (length - 4) @(posedge cfg_clk);
    ack_low_expected = 1'b0;
    #(1.1);
    cfg_rst_n = 1'b1;
    in_config_reset = 1'b0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  longint      run_start_cycle;
  longint      run_upper;
  longint      run_lower;
  logic [31:0] run_status;
  logic [31:0] run_stalls;
  logic [31:0] run_holds;

  task automatic write_region(input logic [31:0] value);
    imp_closed_expected = 1'b0;
    csr_write(REGION, value);
  endtask

  task automatic configure_case(input string name);
    load_case(name);
    write_region(case_region);
    csr_write(HOME_RANGE, case_home_range);
    csr_write(CUTOFF_LO, case_cutoff_lo);
    csr_write(CUTOFF_HI, case_cutoff_hi);
  endtask

  task automatic import_case(input int gap);
    import_gap = gap;
    queue_case_beats(0, case_beats);
    import_enable = 1'b1;
    wait_beats_taken(case_name);
    import_enable = 1'b0;
  endtask

  task automatic start_run();
    lanes_idle_expected = 1'b0;
    csr_write(CONTROL, START);
    run_start_cycle = request_cycle;
    imp_closed_expected = 1'b1;
  endtask

  // The run time is measured with STATUS reads. The START write and every
  // STATUS read cross the same request synchronizer, so the crossing delay
  // cancels: the run ends between the request of the last read that shows
  // BUSY high (lower bound) and the request of the first read that shows it
  // low (upper bound). Both are in core clocks from the START request.
  task automatic wait_idle(input string label);
    longint previous;
    int polls = 0;
    previous = run_start_cycle;
    forever begin
      csr_read(STATUS, run_status);
      if ((run_status & BUSY) == 0)
        break;
      previous = request_cycle;
      if (++polls > POLL_LIMIT)
        fatal($sformatf("%s: BUSY still high after %0d STATUS reads", label, POLL_LIMIT));
    end
    run_upper = request_cycle - run_start_cycle;
    run_lower = previous - run_start_cycle;
    lanes_idle_expected = 1'b1;
  endtask

  task automatic check_records(input string label);
    int missing;
    missing = missing_records(1'b1);
    check(missing == 0 && taken == armed_records,
          $sformatf("%s: %0d of %0d records taken, %0d missing", label, taken, armed_records, missing));
  endtask

  // Records of a cell imported in slot order, of which only the first
  // atoms were taken
  task automatic check_records_below(input int atoms, input string label);
    int wanted = 0;
    int missing = 0;
    int extra = 0;
    foreach (expected[record]) begin
      if (int'(record[16:11]) < atoms) begin
        wanted++;
        if (expected[record] == 1)
          missing++;
      end else if (expected[record] == 2) begin
        extra++;
      end
    end
    check(missing == 0 && extra == 0 && taken == wanted,
          $sformatf("%s: %0d of %0d records of the first %0d atoms taken, %0d missing, %0d of later atoms",
                    label, taken, wanted, atoms, missing, extra));
  endtask

  // The schedule is fixed, so the stall count of a run is exact. A case that
  // the model finds free of holds must not hold while both lanes stay ready.
  task automatic check_counters(input string label);
    logic [31:0] pairs;
    csr_read(PAIR_COUNT, pairs);
    check(pairs == 32'(taken) && pairs == 32'(armed_records),
          $sformatf("%s: PAIR_COUNT %0d, records taken %0d, model %0d", label, pairs, taken, armed_records));
    csr_read(STALL_CYCLES, run_stalls);
    csr_read(HOLD_CYCLES, run_holds);
    check(run_stalls == 32'(armed_stalls), $sformatf("%s: STALL_CYCLES %0d, model %0d", label, run_stalls, armed_stalls));
    if ((armed_flags & FLAG_NO_HOLD) != 0 && !lanes_stopped)
      check(run_holds == 32'd0, $sformatf("%s: HOLD_CYCLES %0d with both lanes ready, model 0", label, run_holds));
  endtask

  task automatic check_cycles(input string label);
    longint holds;
    longint low_limit;
    longint high_limit;
    holds = longint'(run_holds);
    low_limit = longint'(armed_cycles) + holds + longint'(OVERHEAD_MIN);
    high_limit = longint'(armed_cycles) + holds + longint'(OVERHEAD_MAX);
    check(run_upper >= low_limit && run_lower <= high_limit,
          $sformatf("%s: run took %0d to %0d cycles, model %0d plus %0d held, limits %0d to %0d",
                    label, run_lower, run_upper, armed_cycles, run_holds, low_limit, high_limit));
  endtask

  task automatic finish_case(input string label);
    wait_idle(label);
    check((run_status & ~WERR) == DONE, $sformatf("%s: STATUS %08h after the run, expected DONE only", label, run_status));
    check_records(label);
    check_counters(label);
    if ((armed_flags & FLAG_CHECK_CYCLES) != 0)
      check_cycles(label);
  endtask

  task automatic run_case(input string label);
    arm_case();
    start_run();
    finish_case(label);
  endtask

  task automatic run_empty(input string label);
    arm_nothing();
    start_run();
    finish_case(label);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "psf_tb_tests.svh"

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    errors = 0;
    cycle = 0;
    checks_live = 1'b0;
    in_core_reset = 1'b1;
    in_config_reset = 1'b1;
    imp_closed_expected = 1'b0;
    lanes_idle_expected = 1'b0;
    ack_low_expected = 1'b0;
    reset_assert_cycle = 0;
    taken = 0;
    for (int lane = 0; lane < 2; lane++) begin
      ready_mode[lane] = READY_ALWAYS;
      burst_left[lane] = 0;
      burst_on[lane] = 1'b0;
      held_valid[lane] = 1'b0;
      held_data[lane] = '0;
    end
    import_enable = 1'b0;
    import_gap = 0;
    beats_taken = 0;
    imp_ready_low_cycle = -1;
    fret_edges = 0;
    fret_checked = 0;
    fret_checked_in_reset = 0;
    fret_sent[0] = '0;
    fret_sent[1] = '0;
    master_active = 1'b0;
    request_cycle = 0;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    imp_valid = 1'b0;
    imp_data = '0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    lane0_ready = 1'b1;
    lane1_ready = 1'b1;
    lanes_stopped = 1'b0;
    fret_in_valid = 1'b0;
    fret_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Power-up reset
    repeat (10) @(posedge cfg_clk);
    $display("info  run %s, core clock %0.4f ns", test_name, core_period);
    checks_live = 1'b1;
    imp_closed_expected = 1'b1;
    lanes_idle_expected = 1'b1;
    #(0.9);
    rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    #(1.2);
    cfg_rst_n = 1'b1;
    in_config_reset = 1'b0;
    repeat (4) @(posedge clk);
    in_core_reset = 1'b0;
    expect_register(STATUS, 32'h0, "after power-up reset");

    case (test_name)
      "workload":     test_workload();
      "partial":      test_partial();
      "uneven":       test_uneven();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_start":  test_reset_start();
      "reset_config": test_reset_config();
      "handover":     test_handover();
      "config":       test_config();
      "shapes":       test_shapes();
      "merge":        test_merge();
      default:        fail($sformatf("unknown run +test=%s", test_name));
    endcase

    check(fret_checked > 0, $sformatf("pass-through: %0d words checked, %0d of them during a reset",
                                      fret_checked, fret_checked_in_reset));
    finish_run();
  end

endmodule
