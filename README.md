# psf: half-shell pair scheduler and distance filter bank

`psf` is the pair scheduler and distance filter bank of one force-pipeline
cluster of a molecular-dynamics ASIC, hardened as a flat ASAP7 macro at
1.125 GHz. It stores one region of 32 cells (2,048 atoms) in eight
256 x 64 SRAM banks, walks each home cell of a programmed range against its
13 half-shell neighbor cells with two fetch streams, evaluates eight atom
pairs per clock in exact integer arithmetic, and sends every pair within the
programmed cutoff on two 48-bit valid/ready lanes. A 256-bit force-return bus
of the neighboring cluster crosses the block through two register stages.
The chip carries 16 copies.

![Routed block of release 1.0 (run 014, the same picture as run 013)](runs/img/013-routed-600.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.0 is commit 09878e8** (annotated tag `v1.0`), signed off by
run 014 ([record](runs/014-release.rst)): one `make signoff NUM_CORES=8
SIGNOFF_ARGS=--release RUN=014` from a fresh clone of 09878e8 into an
empty build folder. It gave SIGNOFF PASS (31 checks passed, 3 not
applicable) in both modes at every corner, with the outline goal and the
release bars, every own check passed on its routed database, and
`make handoff` wrote the hand-off set with its manifest.
[signoff/pending](signoff/pending) holds no row of release 1.0. CI passed
at 09878e8. Sign-off of release 1.0 on the same build folder with the
configuration as it now stands, shared with release 1.1, gave SIGNOFF PASS
again with record 17 of 17 (run record 015).

The release is held to the record of run 013
([record](runs/013-closure-record.rst)), one `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record RUN=013` from a fresh clone of 1b81aaf, the last
commit that changes the design or the flow. `signoff` refuses `--release`
and `--record` in one run ("CI and releases compare figures with the
record; write it in a run of your own"), so the record and the release are
two clean builds of the same design. They gave the same figures, and the
routed netlists are the same file. The commits from 09878e8 to 0b4452c
change documents only. The later ones add release 1.1 and leave the 1.0
RTL, testbench and flow as they are, while the sign-off configuration is
split into a shared part and the own checks read the design file of either
release.

Power, IR drop and the slack of paths at the SRAMs rest on the kit's
typical-only SRAM view and are estimates.

**Release 1.1 is commit f4445ee** (annotated tag `v1.1`) **and is not
signed off.** It adds the read-only register IMPORT_COUNT
([interface, section 6.1](doc/interface.rst)) as an ECO on the routed 1.0
database ([plan](doc/eco.rst)): patches in `eco/` that `make` applies to a
copy of the 1.0 sources, a script that edits the 1.0 database as the flow
variant `eco`, and its own sign-off configuration `signoff/psf_eco.toml`
with a frozen table and goals derived from the patch. Run 018
([record](runs/018-release-1.1.rst)) is one `make signoff NUM_CORES=8
SIGNOFF_ARGS=--release RUN=018` from a fresh clone of f4445ee into an
empty build folder (189 minutes). It gave SIGNOFF PASS for release 1.0,
held to its record, with every own check passed, and SIGNOFF FAIL for
release 1.1 on two goals of the ECO only, which stand in
[signoff/pending](signoff/pending) with their causes after three routing
attempts (run records [015](runs/015-eco-import-count.rst) and
[016](runs/016-eco-routing.rst)): 746 rerouted nets against the derived
560 (the derivation left out the 119 nets of the removed gates) and an
ECO run time of 55.3 minutes against 45, which also leaves the planted
run-time fault undecided. Every other check passed, routing, DRC, LVS and
the frozen table among them, with the record of run 017
([record](runs/017-eco-record.rst)) met 17 of 17, and every own check on
the 1.1 database passed except the run time. `make handoff` wrote the 1.1
views with a manifest that names the ECO. In run 018 the lock check was not
applicable, since the clone's folder did not lie where the locked limits
are found; `signoff lock` at f4445ee passed (run record 018, section 1).
CI passed at f4445ee. The commits after f4445ee change documents, the view
check's Liberty reader and the own-check benches' shared port declarations
(same results on run 017's build).

**RTL freeze** is declared at commit 35a5185 (run record
[005](runs/005-release.rst)). The die outline is fixed with it at
189.540 x 126.360 um (23,950 um²). Later RTL changes need a reason from a
report, a review or a failing test.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench, eleven runs | BENCH PASS | pass, and on the synthesized and routed netlists (`gatesim`, 22 of 22) | 014 | 09878e8 |
| Coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | 014 | 09878e8 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 29 of 30, 19 of 20 (survivors in run record 006) | 014 | 09878e8 |
| Home cell cycles (workload run) | at most 7,400 | 7,362 (153 hold cycles) | 014 | 09878e8 |
| Latency, bank address to FIFO write | at most 11 cycles | 7 to 9 cycles for every filter, on the RTL and on the routed netlist | 014 | 09878e8 |
| Cells | about 50,000 | 48,021 synthesized; 53,736 placed | 014 | 09878e8 |
| Outline | 3:2 at 53%, die area 23,949 to 23,951 um² | 189.540 x 126.360 um, 23,950.3 um²; 52.9% starting utilization, 56.7% of the core placed | 014 | 09878e8 |
| Setup, every mode and corner | no violation | +16.4 ps worst (func SS) | 014 | 09878e8 |
| Hold, every mode and corner | no violation | +7.8 ps worst (func and shift FF) | 014 | 09878e8 |
| Filter stage balance | within 80 ps at routed sign-off | 65.3 ps at SS, 61.5 ps at TT, 76.0 ps at FF | 014 | 09878e8 |
| SLVT share | at most 25% | 4.98% of the standard cells | 014 | 09878e8 |
| Slew, capacitance, fanout | Liberty and SDC limits | met in both modes at every corner; none missed before the ECO stage | 014 | 09878e8 |
| Clock of `clk` | port registers within 44 ps of the mean; clock pin slew at TT at most 60 ps | 21.9 ps; 44.1 ps. Mean insertion 388.0, 279.3, 219.5 ps and tree skew 66.1, 57.7, 53.6 ps at SS, TT, FF | 013, `make clock-report` | 1b81aaf |
| Static IR drop | 3% per rail | 2.12% VDD, 2.17% VSS (estimate) | 014 | 09878e8 |
| Power, workload run, TT | reported | 69.8 mW, 37.4 mW of it in the SRAMs (estimate) | 014 | 09878e8 |
| DRC, LVS, routing | clean | clean, 0 router violations (ASAP7 has no antenna rules) | 014 | 09878e8 |
| Equivalence, gate-level simulation, RTL comparison | pass | pass (57 of 20,262 compare points rest on random cycles) | 014 | 09878e8 |
| Scan shift through every chain | pattern intact | 7 chains of 891 or 892 and one of 75 on the routed netlist, intact | 014 | 09878e8 |
| Four-state reset simulation | no control output unknown | pass on the routed netlist | 014 | 09878e8 |
| Floorplan and scan rules | 9 rules | all 9 hold on the routed database | 014 | 09878e8 |
| Hand-off views | agree with each other | 26 ports and 838 signal pins agree in the LEF, both Liberty views, both netlists and the pin order | 014 | 09878e8 |

The figures of release 1.1 (not signed off) are given below; rows name their run and commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, twelve runs with `import_count` | BENCH PASS | pass, and on the synthesized and routed netlists (`gatesim`, 24 of 24) | 018 (f4445ee) |
| Coverage, mutants | as 1.0 | 100% of lines, 99.1% of branches; 29 of 30 mutants, 19 of 20 in control (the survivors of 1.0) | 018 (f4445ee) |
| ECO size | goals derived from the patch | 305 cells added (at most 318), 119 removed (at most 175), 0 moved; 746 nets rerouted (at most 560, missed) | 018 (f4445ee) |
| ECO run time | at most 45 min | 55.3 min (missed; 48.8 in run 016 and 62.7 in run 017 with the same rounds) | 018 (f4445ee) |
| Setup, hold | no violation | +15.9 ps (func SS), +7.8 ps (FF) | 018 (f4445ee) |
| Filter stage balance | within 80 ps | 65.8, 61.2, 75.6 ps at SS, TT, FF | 018 (f4445ee) |
| SLVT share | at most 25% | 5.11% of the standard cells | 018 (f4445ee) |
| Routing, DRC, LVS, frozen layout | clean; ports, pins, pin order, outline, placement, clock tree kept | clean; frozen 7 of 7 | 018 (f4445ee) |
| Scan shift, reset simulation, floorplan | as 1.0 | all 8 chains intact; no control output unknown; 9 rules | 018 (f4445ee) |
| Hand-off views | not optimistic for hold | early and late library per corner; every output arc within the block's arrivals (`make check-views` with the arc rule) | 018 (f4445ee) |

### Closed

- The scan-enable tree is built after the stitch along the placement and
  sized to 160 ps at SS (159.1 ps at global route in run 013, against
  331.8 ps routed in run 006).
- The ECO stage routes only the nets it changes and passes a block that
  misses nothing on unchanged (1.2 minutes in run 013, 94 in run 006).
- Hold is repaired in the flow with 15 ps to spare, and the final hold swaps
  had nothing to do.
- The clock skew of run 009 was traced to the replay-word gate, which now
  gets a stronger gate (run records 009 and 013).

- The ECO stage's repair path met its first real miss in run 015: -3.8 ps
  of hold at FF near the new registers, repaired with two hold buffers and
  four rerouted nets to +7.8 ps without a whole-block reroute. Sign-off then
  found routing faults in the same area (below).

### Open

- Release 1.1 is not signed off: rerouted nets (746 against 560) and the
  ECO run time (55.3 minutes against 45) miss the ECO's goals, which stay
  as derived before the first ECO run. The rounds' checks spend about a
  quarter of the run time on pin access (run record 017). The ECO's
  routing holds the 1.0 nets as special-net obstacles that the router does
  not judge every rule against, and the boxed checks between rounds make
  up for it (run record 016).
- The tree is balanced on an M5 wire model, while its routed wire lies
  mostly on M2 to M4. Branch means within 29 ps of each other at placement
  became 66.1 ps of register skew routed at SS. The global router left the
  clock layer range of `set_routing_layers` unapplied (run record 013).
- The stage balance at FF has 4.0 ps to spare. Its low end is one
  wire-bound stage 2 path of filter 4 (run record 013).
- Hold at FF has 7.8 ps to spare on a scan link.
- The limits of the hand-off views are listed in the integration notes,
  section 11.2.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the installed EDA tools: Yosys (with `read_slang`), OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator 5, Icarus Verilog and KLayout, and Python 3.

## Use

| Command | Result |
|---|---|
| `make ci` | The test command of CI (`.ci/run` calls it): lock, design, bench, coverage and mutants, the 1.1 bench on the patched copy, the flow through global placement and the scan stitch with its checks, the early sign-off run, the floorplan and latency checks |
| `make bench` | The testbench on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make place` | The flow to each stage, one database per stage under `build/flow` |
| `make cts`, `make route`, `make finish` | The back end to GDS; the route stage ends with the ECO stage (`flow/eco.tcl`) ahead of the fill cells, and the final report stage begins with the hold swaps (`flow/eco_hold.tcl`) |
| `make views` | Liberty views at SS and FF and the abstract LEF of the routed block, each corner in a session of its own |
| `make handoff` | The hand-off set in `build/handoff`: GDS, LEF, netlists with and without physical cells, Liberty at SS and FF, SPEF, the SDC of each mode at SS and FF, the pin order and a manifest |
| `make check-views` | The views of `build/handoff` name the same pins with the same directions and widths, the LEF outline is the die, and OpenSTA reads both Liberty views |
| `make signoff` | Release 1.0 from a clean checkout to GDS with its views and hand-off set, then release 1.1 as the ECO on it with its own views (`build/handoff-eco`), then `signoff run` of `signoff/psf.toml` and `signoff/psf_eco.toml` and the block's own checks on both routed databases; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` holds the build to it; `RUN=NNN` names the run in the manifests |
| `make eco` | Release 1.1: the patched copy of the sources (`make eco-src`), its synthesis, the edit of the 1.0 database (`eco/eco.tcl`, `eco/route.tcl`) and the fill and finish stages with the ECO stage of 1.0, in the variant `eco` |
| `make eco-picture` | The routed 1.1 block with the ECO's new cells marked |
| `make clock-report`, `make picture`, `make congestion` | Insertion delay and skew at each corner, the layout picture and the congestion picture of a database |
| `python3 scripts/timing_excerpt.py build/signoff/psf` | The worst setup and hold path of each mode and corner of a sign-off run |
| `python3 scripts/integration_figures.py build` | Every figure of the integration notes that a build sets, by section and table, from the flow results, the hand-off views and the sign-off report; `--signoff DIR` names another sign-off folder |
| `python3 model/psf_model.py generate` | The testbench cases in `tests/cases` from the reference model |

`build/` holds every result and is not committed.
