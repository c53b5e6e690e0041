// ----------------------------------------------------------------------------
// psf_tb_tests.svh  Test sequences of the psf testbench
// ----------------------------------------------------------------------------

// ============================================================================
// Helpers
// ============================================================================

task automatic wait_records(input int count, input string label);
  int waited = 0;
  while (taken < count) begin
    @(posedge clk);
    if (++waited > 50000)
      fatal($sformatf("%s: only %0d of %0d records arrived", label, taken, count));
  end
endtask

task automatic set_lanes(input int mode0, input int mode1);
  ready_mode[0] = mode0;
  ready_mode[1] = mode1;
endtask

task automatic clear_werr();
  csr_write(STATUS, WERR);
endtask

task automatic expect_dropped(input logic [5:0] address, input logic [31:0] value, input logic [31:0] status, input string label);
  csr_write(address, value);
  expect_register(STATUS, status | WERR, label);
  clear_werr();
endtask

// ============================================================================
// Workload
// ============================================================================

task automatic test_workload();
  set_lanes(READY_ALWAYS, READY_ALWAYS);
  configure_case("workload");
  import_case(0);
  run_case("workload");
  $display("info  workload: run ended %0d to %0d cycles after START, model %0d, %0d held, %0d stalled",
           run_lower, run_upper, case_cycles, run_holds, run_stalls);

  // The figure is the upper bound of the run time (see wait_idle). It
  // exceeds the true START-to-idle time by less than one STATUS read.
  $display("FIGURE home_cell_cycles %0d", run_upper);
  $display("FIGURE hold_cycles %0d", run_holds);
endtask

// ============================================================================
// Partly filled cells and bank conflicts
// ============================================================================

task automatic test_partial();
  set_lanes(READY_ALWAYS, READY_ALWAYS);
  configure_case("partial");
  import_case(20);
  run_case("partial cells over home range 3 to 28");

  configure_case("conflict");
  import_case(0);
  run_case("corner cells on both streams");

  // Streams meeting on one bank, where the take rule and the home cell
  // spacing decide the stall count
  configure_case("meet_corner");
  import_case(0);
  run_case("corner cells on one bank beside the home cell");

  configure_case("meet_mixed");
  import_case(0);
  run_case("uneven cells of three shared banks");
endtask

// ============================================================================
// Uneven cells: the streams share the back half of the list
// ============================================================================

task automatic test_uneven();
  set_lanes(READY_ALWAYS, READY_ALWAYS);
  configure_case("uneven");
  import_case(0);
  run_case("uneven cells");
  $display("info  uneven: run ended %0d to %0d cycles after START, model %0d, %0d held",
           run_lower, run_upper, case_cycles, run_holds);
endtask

// ============================================================================
// Lane backpressure, and writes while the lanes hold the last records
// ============================================================================

task automatic test_backpressure();
  int beats_before;

  set_lanes(READY_RANDOM, READY_BURST);
  configure_case("backpressure");
  import_case(30);
  run_case("random lane ready");
  check(run_holds > 0, $sformatf("random lane ready: HOLD_CYCLES %0d is above 0", run_holds));

  // Every record fits the FIFOs and lane queues, so the sequencer finishes
  // while the records wait on the stopped lanes.
  set_lanes(READY_NEVER, READY_NEVER);
  configure_case("tiny");
  import_case(0);
  arm_case();
  start_run();
  repeat (300) @(posedge clk);
  check(lane0_valid || lane1_valid, "stopped lanes: a record waits on a lane");
  expect_register(STATUS, BUSY, "stopped lanes: BUSY stays high");

  csr_write(CUTOFF_LO, 32'h0000_1234);
  csr_write(CUTOFF_HI, 32'h0);
  expect_register(STATUS, BUSY | WERR, "cutoff write while busy");
  csr_write(STATUS, WERR);
  expect_register(STATUS, BUSY, "STATUS write while busy clears WERR");
  csr_write(CONTROL, CLEAR);
  expect_register(STATUS, BUSY | WERR, "CLEAR while busy");
  csr_write(REGION, 32'h29);
  csr_write(HOME_RANGE, 32'h0606);

  // A center atom in slot 5.2 would pair with both home atoms if taken
  beats_before = beats_taken;
  beat_queue.push_back({11'(5 * 64 + 2), 16'h0BAD, 16'h8000, 16'h8000, 16'h8000});
  import_enable = 1'b1;
  repeat (200) @(posedge clk);
  check(beats_taken == beats_before, "import while the lanes hold the last records: no beat taken");

  set_lanes(READY_ALWAYS, READY_ALWAYS);
  wait_idle("stopped lanes");
  check(run_status == (DONE | WERR), $sformatf("stopped lanes: STATUS %08h after the run, expected DONE and WERR", run_status));
  check_records("stopped lanes");
  expect_register(CUTOFF_LO, 32'h0, "dropped cutoff write");
  expect_register(CUTOFF_HI, 32'h1, "dropped cutoff write");
  expect_register(REGION, REGION_RESET, "dropped REGION write");
  expect_register(HOME_RANGE, case_home_range, "dropped HOME_RANGE write");
  clear_werr();
  expect_register(STATUS, DONE, "WERR cleared after the run");

  // The same run again shows that CLEAR and the import were not performed
  run_case("tiny run repeated");
  check(beats_taken == beats_before, "held beat still not taken after the second run");
  import_enable = 1'b0;
endtask

// ============================================================================
// Core reset
// ============================================================================

task automatic test_reset_core();
  logic [31:0] value;
  int beats_before;
  int read_before = 0;
  int read_after = 0;

  // Mid-run, with imp_valid held high and the lanes busy. The beats held
  // on the port re-import only the top slot of every cell.
  set_lanes(READY_RANDOM, READY_RANDOM);
  configure_case("backpressure");
  import_case(0);
  arm_case();
  start_run();
  wait_records(200, "core reset mid-run");
  queue_top_beats();
  import_enable = 1'b1;
  beats_before = beats_taken;
  core_reset(10);
  expect_register(STATUS, 32'h0, "first access after a core reset");
  check(beats_taken == beats_before, "no beat taken during or after the core reset");
  check(taken < armed_records, $sformatf("core reset mid-run: %0d of %0d records taken, each once", taken, armed_records));
  expect_register(REGION, REGION_RESET, "after core reset");
  expect_register(HOME_RANGE, HOME_RANGE_RESET, "after core reset");
  expect_register(CUTOFF_LO, 32'h0, "after core reset");
  expect_register(CUTOFF_HI, 32'h1, "after core reset");
  expect_register(STALL_CYCLES, 32'h0, "after core reset");
  expect_register(HOLD_CYCLES, 32'h0, "after core reset");
  expect_register(PAIR_COUNT, 32'h0, "after core reset");

  // CLEAR alone does not open the port after a core reset
  csr_write(CONTROL, CLEAR);
  repeat (40) @(posedge clk);
  check(beats_taken == beats_before, "CLEAR after a core reset: no beat taken");
  expect_register(STATUS, 32'h0, "CLEAR after a core reset leaves the port closed");
  write_region(REGION_RESET);
  wait_beats_taken("top slots after core reset");
  import_enable = 1'b0;
  expect_register(STATUS, IMPORT_OPEN, "REGION after a core reset opens the port");
  csr_write(HOME_RANGE, case_home_range);
  run_case("memory kept through a core reset, top slots imported again");

  // Core reset while a control read is in flight. The request rises one
  // configuration clock after the anchor edge, so the reset moves from
  // about five core clocks before the request to 45 after it.
  for (int delay = 0; delay <= 50; delay += (delay < 30 ? 1 : 4)) begin
    write_region(32'h29);
    @(posedge cfg_clk);
    fork
      csr_read(REGION, value);
      begin
        repeat (delay) @(posedge clk);
        core_reset(4 + delay % 5);
      end
    join
    if (value === 32'h29)
      read_before++;
    else if (value === REGION_RESET)
      read_after++;
    else
      fail($sformatf("read across a core reset %0d cycles after the request returned %08h", delay, value));
    expect_register(REGION, REGION_RESET, $sformatf("access after a core reset %0d cycles into a read", delay));
  end
  check(read_before > 0 && read_after > 0,
        $sformatf("reads across a core reset: %0d returned the data before it, %0d were performed after it",
                  read_before, read_after));
endtask

// ============================================================================
// Core reset during a START write
// ============================================================================

task automatic test_reset_start();
  logic [31:0] status;
  bit started_before;
  int before_count = 0;
  int after_count = 0;
  int unseen_count = 0;

  set_lanes(READY_RANDOM, READY_ALWAYS);
  for (int delay = 0; delay <= 48; delay += (delay < 24 ? 1 : 8)) begin
    configure_case("short");
    import_case(0);
    arm_case();
    imp_ready_low_cycle = -1;
    lanes_idle_expected = 1'b0;
    @(posedge cfg_clk);
    fork
      csr_write(CONTROL, START);
      begin
        repeat (delay) @(posedge clk);
        core_reset(6);
      end
    join
    repeat (100) @(posedge clk);
    csr_read(STATUS, status);

    // The reset cannot reach a register before the third clock edge after
    // assertion, so an earlier fall of imp_ready is the START itself.
    started_before = taken > 0 || (imp_ready_low_cycle >= 0 && imp_ready_low_cycle <= reset_assert_cycle + 2);
    check((status & ~DONE) == 32'h0, $sformatf("START %0d cycles before a core reset: STATUS %08h", delay, status));
    if ((status & DONE) != 0 && started_before)
      fail($sformatf("START %0d cycles before a core reset was performed before the reset and again after it", delay));
    else if ((status & DONE) != 0)
      after_count++;
    else if (started_before)
      before_count++;
    else
      unseen_count++;
  end
  check(before_count > 0 && after_count > 0,
        $sformatf("START across a core reset: %0d performed before it, %0d after it, %0d at the reset edge",
                  before_count, after_count, unseen_count));

  configure_case("short");
  import_case(0);
  run_case("short run after the START sweep");
endtask

// ============================================================================
// Configuration reset
// ============================================================================

task automatic test_reset_config();
  logic [31:0] value;
  int waited;
  int beats_before;

  // Mid-run, with the lanes busy
  set_lanes(READY_RANDOM, READY_RANDOM);
  configure_case("partial");
  import_case(0);
  arm_case();
  start_run();
  wait_records(100, "configuration reset mid-run");
  config_reset(8);
  csr_read(STATUS, value);
  check((value & BUSY) != 0, $sformatf("first access after a configuration reset: STATUS %08h, run continues", value));
  finish_case("run through a configuration reset");
  expect_register(REGION, case_region, "after configuration reset");
  expect_register(HOME_RANGE, case_home_range, "after configuration reset");
  expect_register(CUTOFF_LO, case_cutoff_lo, "after configuration reset");
  expect_register(CUTOFF_HI, case_cutoff_hi, "after configuration reset");

  // START held through a configuration reset that begins after the core
  // performed it. The run is shorter than the reset.
  set_lanes(READY_ALWAYS, READY_ALWAYS);
  configure_case("short");
  import_case(0);
  arm_case();
  imp_ready_low_cycle = -1;
  lanes_idle_expected = 1'b0;
  csr_raise(1'b1, CONTROL, START);
  run_start_cycle = request_cycle;
  waited = 0;
  while (imp_ready_low_cycle < 0 && taken == 0) begin
    @(posedge clk);
    if (++waited > 400)
      fatal("START held high: the core did not perform it");
  end
  config_reset(60);
  check(taken == armed_records, $sformatf("run finished during the configuration reset: %0d of %0d records", taken, armed_records));
  csr_wait_ack(value);
  csr_drop();
  imp_closed_expected = 1'b1;
  finish_case("START held through a configuration reset");

  // START raised just before a configuration reset, so the request may
  // not have left the configuration side
  for (int delay = 0; delay <= 3; delay++) begin
    arm_case();
    lanes_idle_expected = 1'b0;
    csr_raise(1'b1, CONTROL, START);
    run_start_cycle = request_cycle;
    repeat (delay) @(posedge cfg_clk);
    config_reset(20);
    csr_wait_ack(value);
    csr_drop();
    finish_case($sformatf("START %0d configuration clocks before a configuration reset", delay));
  end

  // START raised while a configuration reset is asserted, before and after
  // the reset has acted
  for (int delay = 0; delay <= 3; delay++) begin
    arm_case();
    lanes_idle_expected = 1'b0;
    fork
      config_reset(20);
      begin
        wait (cfg_rst_n === 1'b0);
        repeat (delay) @(posedge cfg_clk);
        csr_raise(1'b1, CONTROL, START);
        run_start_cycle = request_cycle;
      end
    join
    csr_wait_ack(value);
    csr_drop();
    finish_case($sformatf("START %0d configuration clocks into a configuration reset", delay));
  end

  // Imports go on through a configuration reset
  configure_case("step_a");
  queue_case_beats(0, case_beats);
  import_gap = 60;
  import_enable = 1'b1;
  beats_before = beats_taken;
  config_reset(12);
  check(beats_taken > beats_before, $sformatf("%0d beats taken during a configuration reset", beats_taken - beats_before));
  expect_register(STATUS, DONE | IMPORT_OPEN, "first access after a configuration reset during imports");
  wait_beats_taken("step_a");
  import_enable = 1'b0;
  run_case("run of atoms imported through a configuration reset");
endtask

// ============================================================================
// Step handover with imp_valid held high
// ============================================================================

task automatic test_handover();
  int beats_before;

  set_lanes(READY_RANDOM, READY_ALWAYS);
  configure_case("step_a");
  import_case(0);
  arm_case();
  start_run();

  // The next step's atoms wait on the port while the run ends
  load_case("step_b");
  queue_case_beats(0, case_beats);
  import_enable = 1'b1;
  beats_before = beats_taken;
  finish_case("step A with the next step waiting");
  repeat (200) @(posedge clk);
  check(beats_taken == beats_before, "no beat taken after the run before CLEAR");
  expect_register(STATUS, DONE, "port closed after the run");

  imp_closed_expected = 1'b0;
  csr_write(CONTROL, CLEAR);
  wait_beats_taken("step_b");
  expect_register(STATUS, DONE | IMPORT_OPEN, "CLEAR opens the port");
  csr_write(HOME_RANGE, case_home_range);
  run_case("step B after CLEAR");

  // After a core reset only REGION opens the port
  load_case("step_c");
  queue_case_beats(0, case_beats);
  beats_before = beats_taken;
  core_reset(8);
  repeat (20) @(posedge clk);
  check(beats_taken == beats_before, "no beat taken through a core reset");
  csr_write(CONTROL, CLEAR);
  repeat (50) @(posedge clk);
  check(beats_taken == beats_before, "CLEAR after a core reset: no beat taken");
  expect_register(STATUS, 32'h0, "port closed after a core reset and CLEAR");
  write_region(case_region);
  wait_beats_taken("step_c");
  import_enable = 1'b0;
  csr_write(HOME_RANGE, case_home_range);
  csr_write(CUTOFF_LO, case_cutoff_lo);
  csr_write(CUTOFF_HI, case_cutoff_hi);
  run_case("step C after REGION");

  // Beats stream in while START is performed: the beat taken in the START
  // cycle is the last one, and the run walks it
  configure_case("boundary");
  arm_case();
  beats_before = beats_taken;
  queue_case_beats(0, case_beats);
  import_enable = 1'b1;
  wait (beats_taken > beats_before);
  start_run();
  check(beat_queue.size() > 0, $sformatf("START performed after %0d of %0d beats", beats_taken - beats_before, case_beats));
  import_enable = 1'b0;
  beat_queue.delete();
  wait_idle("import during START");
  check((run_status & ~WERR) == DONE, $sformatf("import during START: STATUS %08h after the run", run_status));
  check_records_below(beats_taken - beats_before, "import during START");
  expect_register(PAIR_COUNT, 32'(taken), "import during START");
endtask

// ============================================================================
// Registers, write rules, cutoff, slot reuse and region rewrite
// ============================================================================

task automatic test_config();
  string edge_names [4] = '{"edge_full", "edge_zero", "edge_ones", "edge_mixed"};

  // Reset values and unlisted addresses
  expect_register(CONTROL, 32'h0, "reset value");
  expect_register(STATUS, 32'h0, "reset value");
  expect_register(REGION, REGION_RESET, "reset value");
  expect_register(HOME_RANGE, HOME_RANGE_RESET, "reset value");
  expect_register(CUTOFF_LO, 32'h0, "reset value");
  expect_register(CUTOFF_HI, 32'h1, "reset value");
  expect_register(STALL_CYCLES, 32'h0, "reset value");
  expect_register(HOLD_CYCLES, 32'h0, "reset value");
  expect_register(PAIR_COUNT, 32'h0, "reset value");
  expect_register(6'h06, 32'h0, "unlisted address");
  expect_register(6'h07, 32'h0, "unlisted address");
  expect_register(6'h0B, 32'h0, "unlisted address");
  expect_register(6'h3F, 32'h0, "unlisted address");

  // REGION fields
  expect_dropped(REGION, 32'h00, 32'h0, "REGION with every field 0");
  expect_dropped(REGION, 32'h0E, 32'h0, "REGION with LZ 0");
  expect_dropped(REGION, 32'h15, 32'h0, "REGION summing to 3");
  expect_dropped(REGION, 32'h37, 32'h0, "REGION summing to 7");
  expect_dropped(REGION, 32'h3F, 32'h0, "REGION summing to 9");
  expect_register(REGION, REGION_RESET, "after dropped REGION writes");
  write_region(32'hFFFF_FFE9);
  expect_register(REGION, 32'h29, "REGION with unused bits set");
  expect_register(STATUS, IMPORT_OPEN, "REGION write opens the port");

  // Unlisted, read-only and STATUS writes
  csr_write(6'h06, 32'hFFFF_FFFF);
  expect_register(6'h06, 32'h0, "write to an unlisted address");
  csr_write(PAIR_COUNT, 32'hFFFF_FFFF);
  expect_register(PAIR_COUNT, 32'h0, "write to PAIR_COUNT");
  csr_write(STATUS, 32'hFFFF_FFFF);
  expect_register(STATUS, IMPORT_OPEN, "STATUS write of all ones");

  // HOME_RANGE and CONTROL
  csr_write(HOME_RANGE, 32'hFFFF_FFFF);
  expect_register(HOME_RANGE, 32'h0000_1F1F, "HOME_RANGE with unused bits set");
  expect_dropped(CONTROL, START | CLEAR, IMPORT_OPEN, "START with CLEAR");
  csr_write(CONTROL, 32'h4);
  expect_register(STATUS, IMPORT_OPEN, "CONTROL write with neither bit");

  // Cutoff staging and limit
  csr_write(CUTOFF_LO, 32'h1234_5678);
  expect_register(CUTOFF_LO, 32'h0, "CUTOFF_LO write alone");
  expect_register(CUTOFF_HI, 32'h1, "CUTOFF_LO write alone");
  csr_write(CUTOFF_HI, 32'h0);
  expect_register(CUTOFF_LO, 32'h1234_5678, "cutoff loaded");
  expect_register(CUTOFF_HI, 32'h0, "cutoff loaded");
  expect_dropped(CUTOFF_HI, 32'h1, IMPORT_OPEN, "cutoff 1.0 plus staged low word");
  csr_write(CUTOFF_LO, 32'h0);
  expect_dropped(CUTOFF_HI, 32'h2, IMPORT_OPEN, "cutoff 2.0");
  expect_dropped(CUTOFF_HI, 32'h8000_0000, IMPORT_OPEN, "cutoff with bit 63");
  expect_register(CUTOFF_LO, 32'h1234_5678, "after dropped cutoff writes");
  expect_register(CUTOFF_HI, 32'h0, "after dropped cutoff writes");
  csr_write(CUTOFF_HI, 32'h1);
  expect_register(CUTOFF_LO, 32'h0, "cutoff of exactly 1.0");
  expect_register(CUTOFF_HI, 32'h1, "cutoff of exactly 1.0");
  expect_register(STATUS, IMPORT_OPEN, "cutoff of exactly 1.0 is accepted");

  // Runs at 1.0, then 0.5, then 1.0 again, then a dropped 1.25
  configure_case("cutoff_full");
  import_case(10);
  run_case("cutoff 1.0");
  load_case("cutoff_half");
  csr_write(CUTOFF_LO, case_cutoff_lo);
  csr_write(CUTOFF_HI, case_cutoff_hi);
  expect_register(CUTOFF_LO, 32'h8000_0000, "cutoff 0.5");
  run_case("cutoff lowered from 1.0 to 0.5");
  load_case("cutoff_full");
  csr_write(CUTOFF_LO, case_cutoff_lo);
  csr_write(CUTOFF_HI, case_cutoff_hi);
  expect_register(CUTOFF_HI, 32'h1, "cutoff 1.0 again");
  run_case("cutoff raised from 0.5 to 1.0");
  csr_write(CUTOFF_LO, 32'h4000_0000);
  csr_write(CUTOFF_HI, 32'h1);
  run_case("cutoff 1.25 dropped, 1.0 kept");
  check((run_status & WERR) != 0, "cutoff 1.25 sets WERR");
  clear_werr();

  // Pairs exactly at, one below and one above each cutoff
  foreach (edge_names[i]) begin
    configure_case(edge_names[i]);
    import_case(0);
    run_case($sformatf("%s, cutoff %0h_%08h", edge_names[i], case_cutoff_hi, case_cutoff_lo));
  end

  // FIRST above LAST walks nothing
  csr_write(HOME_RANGE, 32'h0000_0506);
  run_empty("FIRST above LAST");

  // A slot written twice holds the second atom
  configure_case("twice");
  import_case(0);
  run_case("slot written twice");

  // REGION rewritten after imports, with the same and with another value
  configure_case("region_122");
  import_case(0);
  write_region(case_region);
  run_empty("REGION rewritten with its own value");
  write_region(REGION_RESET);
  run_empty("REGION changed after imports");
  configure_case("region_122");
  import_case(0);
  run_case("cells imported again");
endtask

// ============================================================================
// Region shapes
// ============================================================================

task automatic test_shapes();
  string names [6] = '{"shape_113", "shape_131", "shape_311", "shape_122", "shape_212", "shape_221"};
  foreach (names[i]) begin
    if (i % 2 == 0)
      set_lanes(READY_ALWAYS, READY_ALWAYS);
    else
      set_lanes(READY_RANDOM, READY_BURST);
    configure_case(names[i]);
    import_case(25);
    run_case(names[i]);
  end
endtask

// ============================================================================
// Merge: full FIFOs first
// ============================================================================

// Each burst leaves two FIFOs full while both lanes are ready, and serving
// them together needs no hold. The runs start a few cycles apart, so the
// bursts meet the merge's turn at other places in each.
task automatic test_merge();
  set_lanes(READY_ALWAYS, READY_ALWAYS);
  configure_case("bursts");
  import_case(0);
  check((case_flags & FLAG_NO_HOLD) != 0, "bursts: the model finds that two ready lanes need no hold");
  for (int run = 0; run < 4; run++) begin
    repeat (run) @(posedge clk);
    run_case($sformatf("bursts, run %0d", run));
  end
endtask
