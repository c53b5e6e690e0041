diff --git a/design.json b/design.json
index 84af7b3..e80c0ac 100644
--- a/design.json
+++ b/design.json
@@ -33,7 +33,8 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=partial", "+test=uneven", "+test=backpressure",
                  "+test=reset_core", "+test=reset_start", "+test=reset_config",
-                 "+test=handover", "+test=config", "+test=shapes", "+test=merge"]
+                 "+test=handover", "+test=config", "+test=shapes", "+test=merge",
+                 "+test=import_count"]
   },
   "spec": "doc/spec.rst",
   "model": "model/psf_model.py",
diff --git a/model/psf_model.py b/model/psf_model.py
index 558e87e..675f0c3 100644
--- a/model/psf_model.py
+++ b/model/psf_model.py
@@ -13,6 +13,7 @@ import sys
 HOME_ATOMS = 4
 CELL_EDGE = 1 << 16
 ONE_CELL_SQUARED = 1 << 32
+IMPORT_LIMIT = 0xFFFF
 MAGIC = 0x50534643
 
 HEADER_FIELDS = (
@@ -159,6 +160,10 @@ class Case:
     def home_cells(self):
         return range(self.first, self.last + 1)
 
+    def import_count(self):
+        """IMPORT_COUNT once every beat has been taken after a clear."""
+        return min(len(self.beats), IMPORT_LIMIT)
+
 
 # ----------------------------------------------------------------------------
 # Pair selection
@@ -960,6 +965,10 @@ def command_check(arguments):
 
     case.beats.append(beat_word(5, 1, (0x200, 0, 0), 0))
     expect("second write wins", pair_records(case)[0] >> 22, (0x200 * 0x200) >> 7)
+    expect("slot written twice counts twice", case.import_count(), 3)
+
+    case.beats = [beat_word(0, atom % 64, (0, 0, 0), 0) for atom in range(IMPORT_LIMIT + 10)]
+    expect("import count stops at 0xFFFF", case.import_count(), IMPORT_LIMIT)
 
     # Full cells, batch 0: stream 0 takes the home cell (63 reads) and six
     # neighbors, stream 1 the other seven (448 reads), no shared bank
@@ -995,8 +1004,9 @@ def command_check(arguments):
     return 1 if failures else 0
 
 
-DESCRIPTION = """Reference model of the psf block: expected pair records and the
-schedule's cycle count, and the generator of the testbench cases.
+DESCRIPTION = """Reference model of the psf block: expected pair records, the
+schedule's cycle count and the import count, and the generator of the
+testbench cases.
 
 commands:
   python3 model/psf_model.py generate [--out DIR]
@@ -1015,6 +1025,9 @@ case file (80-bit words, hex addresses):
 
 flags: 1 asks the bench to check the run time, 2 marks a case that cannot
 hold while both lanes stay ready.
+
+Every case has fewer than 0xFFFF beats, so its beat count is also the
+IMPORT_COUNT that the bench expects after the whole case is imported.
 """
 
 
diff --git a/tb/psf_tb.sv b/tb/psf_tb.sv
index a15ab6f..68cc52f 100644
--- a/tb/psf_tb.sv
+++ b/tb/psf_tb.sv
@@ -17,6 +17,7 @@ module psf_tb;
   localparam logic [5:0] STALL_CYCLES = 6'h08;
   localparam logic [5:0] HOLD_CYCLES  = 6'h09;
   localparam logic [5:0] PAIR_COUNT   = 6'h0A;
+  localparam logic [5:0] IMPORT_COUNT = 6'h0B;
 
   localparam logic [31:0] START       = 32'h1;
   localparam logic [31:0] CLEAR       = 32'h2;
@@ -27,6 +28,7 @@ module psf_tb;
 
   localparam logic [31:0] REGION_RESET     = 32'h0000_001A;
   localparam logic [31:0] HOME_RANGE_RESET = 32'h0000_1F00;
+  localparam int          IMPORT_LIMIT     = 65535;
 
   // ==========================================================================
   // Bench limits
@@ -466,6 +468,8 @@ module psf_tb;
 
   bit          master_active;
   longint      request_cycle;
+  int          request_beats;
+  int          ack_beats;
 
   always @(posedge cfg_clk) begin
     if (!master_active && !csr_req) begin
@@ -477,6 +481,13 @@ module psf_tb;
       fail("csr_ack high during a configuration reset");
   end
 
+  // Beats taken when csr_req and csr_ack last rose
+  always @(posedge csr_req)
+    request_beats = beats_taken;
+
+  always @(posedge csr_ack)
+    ack_beats = beats_taken;
+
   // The master's outputs change 100 ps after the configuration clock edge,
   // as a register output would, so the design samples them on the next edge.
   task automatic csr_raise(input logic write, input logic [5:0] address, input logic [31:0] data);
@@ -536,6 +547,7 @@ module psf_tb;
       STALL_CYCLES: return "STALL_CYCLES";
       HOLD_CYCLES:  return "HOLD_CYCLES";
       PAIR_COUNT:   return "PAIR_COUNT";
+      IMPORT_COUNT: return "IMPORT_COUNT";
       default:      return $sformatf("address 0x%02h", address);
     endcase
   endfunction
@@ -761,6 +773,8 @@ module psf_tb;
     fret_sent[1] = '0;
     master_active = 1'b0;
     request_cycle = 0;
+    request_beats = 0;
+    ack_beats = 0;
 
     rst_n = 1'b0;
     cfg_rst_n = 1'b0;
@@ -809,6 +823,7 @@ module psf_tb;
       "config":       test_config();
       "shapes":       test_shapes();
       "merge":        test_merge();
+      "import_count": test_import_count();
       default:        fail($sformatf("unknown run +test=%s", test_name));
     endcase
 
diff --git a/tb/psf_tb_tests.svh b/tb/psf_tb_tests.svh
index b69047d..47abc98 100644
--- a/tb/psf_tb_tests.svh
+++ b/tb/psf_tb_tests.svh
@@ -445,9 +445,10 @@ task automatic test_config();
   expect_register(STALL_CYCLES, 32'h0, "reset value");
   expect_register(HOLD_CYCLES, 32'h0, "reset value");
   expect_register(PAIR_COUNT, 32'h0, "reset value");
+  expect_register(IMPORT_COUNT, 32'h0, "reset value");
   expect_register(6'h06, 32'h0, "unlisted address");
   expect_register(6'h07, 32'h0, "unlisted address");
-  expect_register(6'h0B, 32'h0, "unlisted address");
+  expect_register(6'h0C, 32'h0, "unlisted address");
   expect_register(6'h3F, 32'h0, "unlisted address");
 
   // REGION fields
@@ -576,3 +577,352 @@ task automatic test_merge();
     run_case($sformatf("bursts, run %0d", run));
   end
 endtask
+
+// ============================================================================
+// Import count
+// ============================================================================
+
+task automatic expect_import_count(input int wanted, input string label);
+  expect_register(IMPORT_COUNT, 32'(wanted), label);
+endtask
+
+// Beats that walk slots 0 to 2047 in turn, with random atoms
+task automatic queue_filler_beats(input int count);
+  for (int i = 0; i < count; i++)
+    beat_queue.push_back({11'(i), $urandom, $urandom});
+endtask
+
+task automatic import_queued(input int gap, input string label);
+  import_gap = gap;
+  import_enable = 1'b1;
+  wait_beats_taken(label);
+  import_enable = 1'b0;
+endtask
+
+task automatic wait_beats(input int count);
+  int waited = 0;
+  while (beats_taken < count) begin
+    @(posedge clk);
+    if (++waited > IMPORT_TIMEOUT)
+      fatal($sformatf("beat %0d not taken within %0d cycles", count, IMPORT_TIMEOUT));
+  end
+endtask
+
+// A read counts every beat taken before its request and none taken after
+// its acknowledge. The last clear removed the first clear_first to
+// clear_last beats of beats_taken, one value unless beats streamed in while
+// the clearing write crossed.
+task automatic read_import_count(input int clear_first, input int clear_last, input string label,
+                                 output logic [31:0] value);
+  int low;
+  int high;
+  csr_read(IMPORT_COUNT, value);
+  low = request_beats - clear_last;
+  high = ack_beats - clear_first;
+  if (low > IMPORT_LIMIT)
+    low = IMPORT_LIMIT;
+  if (high > IMPORT_LIMIT)
+    high = IMPORT_LIMIT;
+  check(value >= 32'(low) && value <= 32'(high),
+        $sformatf("%s: IMPORT_COUNT %0d, limits %0d to %0d", label, value, low, high));
+endtask
+
+// Records of one cell with itself, of which only the first atoms were
+// imported
+task automatic check_cell_records_below(input logic [4:0] cell_index, input int atoms, input string label);
+  int wanted = 0;
+  int missing = 0;
+  int extra = 0;
+  foreach (expected[record]) begin
+    if (record[21:17] == cell_index && int'(record[16:11]) < atoms) begin
+      wanted++;
+      if (expected[record] == 1)
+        missing++;
+    end else if (expected[record] == 2) begin
+      extra++;
+    end
+  end
+  check(missing == 0 && extra == 0 && taken == wanted,
+        $sformatf("%s: %0d of %0d records of the first %0d atoms of cell %0d taken, %0d missing, %0d others",
+                  label, taken, wanted, atoms, cell_index, missing, extra));
+endtask
+
+task automatic test_import_count();
+  logic [31:0] value;
+  logic [31:0] previous;
+  bit          slots [logic [10:0]];
+  int          base;
+  int          half;
+  int          full;
+  int          reads;
+  int          clear_request;
+  int          clear_ack;
+  logic [4:0]  home;
+  logic [74:0] home_beats [64];
+  string       label;
+  int          reset_beats;
+  longint      release_cycle;
+
+  set_lanes(READY_ALWAYS, READY_ALWAYS);
+
+  // Reset value, read only
+  expect_import_count(0, "reset value");
+  csr_write(IMPORT_COUNT, 32'hFFFF_FFFF);
+  expect_import_count(0, "write to IMPORT_COUNT");
+  expect_register(STATUS, 32'h0, "write to IMPORT_COUNT sets no WERR");
+
+  // CLEAR before any REGION write leaves the port closed
+  load_case("partial");
+  half = case_beats / 2;
+  full = case_beats;
+  queue_case_beats(0, half);
+  import_gap = 20;
+  import_enable = 1'b1;
+  base = beats_taken;
+  csr_write(CONTROL, CLEAR);
+  repeat (50) @(posedge clk);
+  check(beats_taken == base, "CLEAR before any REGION write: no beat taken");
+  expect_register(STATUS, 32'h0, "CLEAR before any REGION write leaves the port closed");
+  expect_import_count(0, "CLEAR before any REGION write");
+
+  // Partial import, then the rest
+  write_region(case_region);
+  wait_beats_taken("first half of partial");
+  import_enable = 1'b0;
+  expect_import_count(half, "partial import");
+  csr_write(HOME_RANGE, case_home_range);
+  csr_write(CUTOFF_LO, case_cutoff_lo);
+  csr_write(CUTOFF_HI, case_cutoff_hi);
+  expect_import_count(half, "HOME_RANGE and cutoff writes");
+  queue_case_beats(half, full - half);
+  import_queued(20, "second half of partial");
+  expect_import_count(full, "full import of partial");
+
+  // START and a run, with the next beats held on the port
+  arm_case();
+  start_run();
+  load_case("twice");
+  queue_case_beats(0, case_beats);
+  base = beats_taken;
+  import_enable = 1'b1;
+  finish_case("partial");
+  repeat (50) @(posedge clk);
+  check(beats_taken == base, "no beat taken during the run or after it");
+  expect_import_count(full, "START and a run with imp_valid held high");
+
+  // CLEAR after a run opens the port, and a slot written twice counts twice
+  imp_closed_expected = 1'b0;
+  csr_write(CONTROL, CLEAR);
+  wait_beats_taken("twice");
+  import_enable = 1'b0;
+  expect_register(STATUS, DONE | IMPORT_OPEN, "CLEAR after a run opens the port");
+  for (int i = 0; i < case_beats; i++)
+    slots[case_beat(i)[74:64]] = 1'b1;
+  check(slots.size() < case_beats, $sformatf("twice: %0d beats on %0d slots", case_beats, slots.size()));
+  expect_import_count(case_beats, "CLEAR after a run, slot written twice counts twice");
+  csr_write(HOME_RANGE, case_home_range);
+  csr_write(CUTOFF_LO, case_cutoff_lo);
+  csr_write(CUTOFF_HI, case_cutoff_hi);
+  run_case("twice");
+  expect_import_count(case_beats, "after the run of twice");
+
+  // Dropped writes, other writes and a configuration reset keep the count
+  expect_dropped(REGION, 32'h3F, DONE, "REGION summing to 9");
+  expect_dropped(REGION, 32'h0E, DONE, "REGION with LZ 0");
+  expect_dropped(CONTROL, START | CLEAR, DONE, "START with CLEAR");
+  expect_import_count(case_beats, "writes dropped with WERR");
+  csr_write(CONTROL, 32'h4);
+  csr_write(STATUS, 32'hFFFF_FFFF);
+  csr_write(IMPORT_COUNT, 32'h0);
+  expect_import_count(case_beats, "CONTROL with neither bit, STATUS and IMPORT_COUNT writes");
+  config_reset(8);
+  expect_import_count(case_beats, "first access after a configuration reset");
+
+  // REGION with its own value clears, then CLEAR and REGION dropped while busy
+  load_case("tiny");
+  write_region(case_region);
+  expect_import_count(0, "REGION write with an unchanged value");
+  csr_write(HOME_RANGE, case_home_range);
+  csr_write(CUTOFF_LO, case_cutoff_lo);
+  csr_write(CUTOFF_HI, case_cutoff_hi);
+  import_case(0);
+  expect_import_count(case_beats, "tiny import");
+  set_lanes(READY_NEVER, READY_NEVER);
+  arm_case();
+  start_run();
+  repeat (300) @(posedge clk);
+  expect_register(STATUS, BUSY, "stopped lanes: BUSY stays high");
+  csr_write(CONTROL, CLEAR);
+  csr_write(REGION, 32'h29);
+  expect_register(STATUS, BUSY | WERR, "CLEAR and REGION while busy");
+  expect_import_count(case_beats, "CLEAR and REGION dropped while busy");
+  clear_werr();
+  set_lanes(READY_ALWAYS, READY_ALWAYS);
+  finish_case("tiny with stopped lanes");
+  expect_import_count(case_beats, "after the run of tiny");
+
+  // REGION with another value clears, CLEAR with the port open clears
+  write_region(32'h29);
+  expect_import_count(0, "REGION write with another value");
+  queue_filler_beats(100);
+  import_queued(30, "100 filler beats");
+  expect_import_count(100, "100 filler beats");
+  csr_write(CONTROL, CLEAR);
+  expect_register(STATUS, DONE | IMPORT_OPEN, "CLEAR with the port open");
+  expect_import_count(0, "CLEAR with the port open");
+
+  // Saturation
+  queue_filler_beats(IMPORT_LIMIT - 1);
+  import_queued(0, "65,534 filler beats");
+  expect_import_count(IMPORT_LIMIT - 1, "65,534 beats");
+  queue_filler_beats(1);
+  import_queued(0, "one more filler beat");
+  expect_import_count(IMPORT_LIMIT, "65,535 beats");
+  queue_filler_beats(300);
+  import_gap = 0;
+  import_enable = 1'b1;
+  expect_import_count(IMPORT_LIMIT, "read while beats stream past 0xFFFF");
+  wait_beats_taken("300 beats past 0xFFFF");
+  import_enable = 1'b0;
+  expect_import_count(IMPORT_LIMIT, "65,835 beats, held at 0xFFFF with bits 31:16 at 0");
+  csr_write(CONTROL, CLEAR);
+  expect_import_count(0, "CLEAR of a saturated count");
+
+  // Reads while the workload streams in, at full rate and then slower
+  load_case("workload");
+  write_region(case_region);
+  base = beats_taken;
+  queue_case_beats(0, case_beats);
+  import_gap = 0;
+  import_enable = 1'b1;
+  reads = 0;
+  previous = 0;
+  while (beat_queue.size() > 0) begin
+    read_import_count(base, base, $sformatf("read %0d during the workload import", reads), value);
+    check(value >= previous, $sformatf("read %0d during the workload import: %0d after %0d", reads, value, previous));
+    previous = value;
+    reads++;
+    if (beats_taken - base > case_beats / 2)
+      import_gap = 60;
+  end
+  wait_beats_taken("workload");
+  import_enable = 1'b0;
+  check(reads >= 8, $sformatf("%0d reads during the workload import", reads));
+  expect_import_count(case_beats, "full import of workload");
+
+  // REGION and CLEAR performed while the home cell streams in from its top
+  // slot at full rate. The beats kept are the cell's lowest slots, so the
+  // count must equal the cell count that the run walks.
+  home = case_home_range[4:0];
+  for (int i = 0; i < case_beats; i++)
+    if (case_beat(i)[74:70] == home)
+      home_beats[case_beat(i)[69:64]] = case_beat(i);
+  for (int write = 0; write < 2; write++) begin
+    label = write == 0 ? "REGION write while beats stream in" : "CLEAR while beats stream in";
+    imp_closed_expected = 1'b0;
+    csr_write(CONTROL, CLEAR);
+    base = beats_taken;
+    for (int atom = 63; atom >= 0; atom--)
+      beat_queue.push_back(home_beats[atom]);
+    import_gap = 0;
+    import_enable = 1'b1;
+    wait_beats(base + 10);
+    if (write == 0)
+      write_region(case_region);
+    else
+      csr_write(CONTROL, CLEAR);
+    clear_request = request_beats;
+    clear_ack = ack_beats;
+    wait_beats_taken(label);
+    import_enable = 1'b0;
+    check(clear_request > base && beats_taken > clear_ack,
+          $sformatf("%s: %0d beats before it, %0d during it, %0d after it",
+                    label, clear_request - base, clear_ack - clear_request, beats_taken - clear_ack));
+    read_import_count(clear_request, clear_ack, label, value);
+    arm_case();
+    start_run();
+    wait_idle(label);
+    check((run_status & ~WERR) == DONE, $sformatf("%s: STATUS %08h after the run", label, run_status));
+    check_cell_records_below(home, int'(value), label);
+  end
+  imp_closed_expected = 1'b0;
+  csr_write(CONTROL, CLEAR);
+
+  // Configuration reset while beats stream in, with a read raised during it
+  queue_filler_beats(600);
+  base = beats_taken;
+  import_gap = 30;
+  import_enable = 1'b1;
+  wait_beats(base + 20);
+  fork
+    config_reset(12);
+    begin
+      wait (cfg_rst_n === 1'b0);
+      reset_beats = beats_taken;
+      repeat (3) @(posedge cfg_clk);
+      csr_raise(1'b0, IMPORT_COUNT, 32'h0);
+    end
+  join
+  check(beats_taken > reset_beats, $sformatf("%0d beats taken during a configuration reset", beats_taken - reset_beats));
+  reset_beats = beats_taken;
+  csr_wait_ack(value);
+  csr_drop();
+  check(value >= 32'(reset_beats - base) && value <= 32'(ack_beats - base),
+        $sformatf("first read after a configuration reset in mid-import: IMPORT_COUNT %0d, limits %0d to %0d",
+                  value, reset_beats - base, ack_beats - base));
+  wait_beats_taken("600 filler beats");
+  import_enable = 1'b0;
+  expect_import_count(beats_taken - base, "import through a configuration reset");
+
+  // Every beat of an import taken inside a configuration reset
+  fork
+    config_reset(16);
+    begin
+      wait (cfg_rst_n === 1'b0);
+      queue_filler_beats(40);
+      import_queued(0, "40 beats inside a configuration reset");
+      check(cfg_rst_n === 1'b0, "40 beats taken inside a configuration reset");
+      csr_raise(1'b0, IMPORT_COUNT, 32'h0);
+      check(cfg_rst_n === 1'b0, "read raised during the configuration reset");
+    end
+  join
+  csr_wait_ack(value);
+  csr_drop();
+  check(value == 32'(beats_taken - base),
+        $sformatf("first read after a configuration reset: IMPORT_COUNT %0d, beats taken %0d", value, beats_taken - base));
+
+  // Core reset while beats stream in, with a read waiting in the core as
+  // the reset ends
+  queue_filler_beats(2000);
+  import_gap = 0;
+  import_enable = 1'b1;
+  wait_beats(beats_taken + 30);
+  fork
+    begin
+      core_reset(30);
+      release_cycle = cycle;
+    end
+    begin
+      wait (rst_n === 1'b0);
+      repeat (6) @(posedge clk);
+      reset_beats = beats_taken;
+      csr_raise(1'b0, IMPORT_COUNT, 32'h0);
+    end
+  join
+  csr_wait_ack(value);
+  csr_drop();
+  check(release_cycle - request_cycle >= 10,
+        $sformatf("read raised %0d core clocks before the core reset ended", release_cycle - request_cycle));
+  check(value === 32'h0, $sformatf("first read after a core reset in mid-import: IMPORT_COUNT %0d, expected 0", value));
+  check(beats_taken == reset_beats, "no beat taken during or after the core reset");
+  csr_write(CONTROL, CLEAR);
+  repeat (40) @(posedge clk);
+  check(beats_taken == reset_beats, "CLEAR after a core reset: no beat taken");
+  expect_register(STATUS, 32'h0, "CLEAR after a core reset leaves the port closed");
+  expect_import_count(0, "CLEAR after a core reset");
+  base = beats_taken;
+  write_region(REGION_RESET);
+  wait_beats_taken("filler beats after a core reset");
+  import_enable = 1'b0;
+  expect_import_count(beats_taken - base, "import after a core reset and REGION");
+endtask
