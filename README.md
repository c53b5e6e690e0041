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

![Routed block, run 006](runs/img/006-routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

The block is **signed off**: run 007 gave SIGNOFF PASS with all 29
applicable checks of `signoff run signoff/psf.toml` passed in both modes at
every corner, and every own check passed on its routed database. Power, IR
drop and the slack of paths at the SRAMs rest on the kit's typical-only SRAM
view and are estimates. [signoff/pending](signoff/pending) is empty.

**RTL freeze** is declared at commit 35a5185 (run record
[005](runs/005-release.rst)). The die outline is fixed with it at
189.540 x 126.360 um (23,950 um²), which 53% starting utilization over a 3:2
rectangle gave for that netlist; the core is 187.380 x 124.200 um. Later RTL
changes need a reason from a report, a review or a failing test.

Run 006 ([record](runs/006-clean-release.rst)) is one `make signoff
FLOW_VARIANT=base NUM_CORES=8 SIGNOFF_ARGS=--record` from a fresh clone of
ed2ea42 into an empty build folder, 235 minutes at 8 threads. It reached a
verdict on every check in both modes at every corner: SIGNOFF FAIL, 28
checks passed, `slack` failed on one scan link that missed hold by 4.4 ps at
FF. Commit f920f2e added hold swaps that change no wire to the final report
stage (`flow/eco_hold.tcl`), and run 007 ([record](runs/007-hold-swap.rst))
is the same command on run 006's build folder at that commit: only that
stage and the steps after it ran again.

Commit bc8f50f added the bench run `merge`. The bench check named below is
`signoff run signoff/psf.toml --only design,bench,gatesim,coverage,mutants`
at that commit on the netlists of run 007 (`-D variant` pointing at its
results); it passed all five checks.

Figures below come from the runs named. CI (`.ci/run` in a fresh clone with
an empty HOME) passed at 48b7353: 5 passed, 0 failed; the commits after it
change documents only.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench, eleven runs | BENCH PASS | pass, and on the synthesized and routed netlists (`gatesim`, 22 of 22) | bench check on run 007's netlists | bc8f50f |
| Coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | bench check on run 007's netlists | bc8f50f |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 29 of 30, 19 of 20; the two survivors are shown in run record 006 to be out of reach of any run | bench check on run 007's netlists | bc8f50f |
| Home cell cycles (workload run) | at most 7,400 | 7,362 (153 hold cycles) | run 007 sign-off | f920f2e |
| Latency, bank address to FIFO write | at most 11 cycles | 7 to 9 cycles for every filter, on the RTL and on the routed netlist | run 007 own checks | f920f2e |
| Cells | about 50,000 | 48,021 synthesized; 53,468 placed (sign-off count) | run 006 sign-off | ed2ea42 |
| Outline | 3:2 at 53% | 189.540 x 126.360 um die, fixed at RTL freeze from 53% of that netlist's area; 56.5% of the core placed | run 006 | ed2ea42 |
| Setup, every mode and corner | no violation | +9.6 ps worst (func SS) | run 007 sign-off | f920f2e |
| Hold, every mode and corner | no violation | +2.5 ps worst (func and shift FF) | run 007 sign-off | f920f2e |
| Filter stage balance | within 80 ps at routed sign-off | 33.1 ps at SS, 33.1 ps at TT, 42.1 ps at FF, on sign-off's routed timing | run 007 own checks | f920f2e |
| SLVT share | at most 25% | 4.93% of the standard cells | run 007 own checks | f920f2e |
| Slew, capacitance, fanout | Liberty and SDC limits | met in both modes at every corner | run 007 sign-off | f920f2e |
| Clock of `clk` | port registers within 44 ps of the mean; clock pin slew at TT at most 60 ps | 24.8 ps port skew; mean insertion 385 ps SS, 277 TT, 217 FF; tree skew 80 ps SS; clock pin slew 46 ps at TT | run 006, `make clock-report` | ed2ea42 |
| Static IR drop | 3% per rail | 2.05% VDD, 2.11% VSS (estimate, typical SRAM view) | run 007 sign-off | f920f2e |
| Power, workload run, TT | reported | 69.9 mW, 37.4 mW of it in the SRAMs (estimate) | run 007 sign-off | f920f2e |
| DRC, LVS, routing | clean | clean, 0 router violations (ASAP7 has no antenna rules) | run 007 sign-off | f920f2e |
| Equivalence, gate-level simulation | pass | pass | run 007 sign-off | f920f2e |
| RTL comparison of the layout | every register and SRAM input | pass: every output, register and SRAM input (57 of 20,262 compare points rest on random cycles) | run 007 sign-off | f920f2e |
| Scan shift through every chain | pattern intact | 7 chains of 891 or 892 and one of 75 on the routed netlist, intact | run 007 own checks (`make check-scan-shift`) | f920f2e |
| Four-state reset simulation | no control output unknown | pass on the routed netlist | run 007 own checks | f920f2e |
| Floorplan and scan rules | 9 rules | all 9 hold on the routed database | run 007 own checks | f920f2e |

Open: the enable tree of `scan_en` still reaches routing up to 12 ps over
the slew limit, so the ECO stage routes the block again (an hour at 8
threads), and hold at FF has 2.5 ps to spare (run record 007).

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the installed EDA tools: Yosys (with `read_slang`), OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator 5, Icarus Verilog and KLayout, and Python 3.

## Use

| Command | Result |
|---|---|
| `make ci` | The test command of CI (`.ci/run` calls it): lock, design, bench, coverage and mutants, the flow through global placement and the scan stitch with its checks, the early sign-off run, the floorplan and latency checks |
| `make bench` | The testbench on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make place` | The flow to each stage, one database per stage under `build/flow` |
| `make cts`, `make route`, `make finish` | The back end to GDS; the route stage ends with the ECO stage (`flow/eco.tcl`) ahead of the fill cells, and the final report stage begins with the hold swaps (`flow/eco_hold.tcl`) |
| `make views` | Liberty views at SS and FF and the abstract LEF of the routed block |
| `make signoff` | The whole block from a clean checkout to GDS with its views, then `signoff run signoff/psf.toml` and the block's own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make clock-report`, `make picture`, `make congestion` | Insertion delay and skew at each corner, the layout picture and the congestion picture of a database |
| `python3 scripts/timing_excerpt.py build/signoff/psf` | The worst setup and hold path of each mode and corner of a sign-off run |
| `python3 scripts/integration_figures.py build` | Every figure of the integration notes that a build sets, by section and table, from the flow results, the hand-off views and the sign-off report; `--signoff DIR` names another sign-off folder |
| `python3 model/psf_model.py generate` | The testbench cases in `tests/cases` from the reference model |

`build/` holds every result and is not committed.
