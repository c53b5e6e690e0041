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

![Routed block, run 005](runs/img/005-routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**. The release build of the frozen RTL (run
005) went to GDS and through a whole `signoff run`: DRC, LVS, routing,
equivalence, gate-level simulation, crossings, clocks, slew and capacitance,
power, coverage, mutants and the block's own checks pass. Four items are
open, each in [signoff/pending](signoff/pending): setup misses by 2.3 ps at
one SS endpoint into an SRAM, hold by 7.3 ps at one FF endpoint of a scan
link (both modes), static IR drop reads 3.24% against 3% (an estimate on the
typical SRAM view), and 23 sequencer registers that synthesis left without
RTL names keep 23 registers and 8 SRAM inputs from being matched in the RTL
comparison. With those four items in signoff/pending, a second whole
sign-off run on the same database (`--out build/signoff-confirm`) ended
SIGNOFF OPEN: 27 checks passed, open rtl, ir and slack.

**RTL freeze** is declared at commit 35a5185 (run record
[005](runs/005-release.rst)). The die outline is fixed with it at
189.540 x 126.360 um (23,950 um²), which 53% starting utilization over a 3:2
rectangle gave for that netlist; the core is 187.380 x 124.200 um. Later RTL
changes need a reason from a report, a review or a failing test.

Figures below come from the runs named, at the commits named. Run 005 is the
release build of the frozen RTL with the flow of commit 29f241d; its record
says how the database was built (the ECO stage ran twice) and gives the last
command, `make signoff FLOW_VARIANT=base NUM_CORES=8 SIGNOFF_ARGS=--record`.
CI (`.ci/run` in a fresh clone with an empty HOME) passed at 0e846cf:
5 passed, 0 failed.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench, ten runs | BENCH PASS | pass | run 005 sign-off (`bench`) | 29f241d |
| Coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | run 005 sign-off | 29f241d |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 19 of 20 | run 005 sign-off | 29f241d |
| Home cell cycles (workload run) | at most 7,400 | 7,362 (153 hold cycles) | run 005 sign-off | 29f241d |
| Latency, bank address to FIFO write | at most 11 cycles | 7 cycles on the pair path, 9 on the longest register path, on the RTL and on the routed netlist | run 005 own checks | 29f241d |
| Cells | about 50,000 | 47,684 synthesized; 52,611 placed (sign-off count) | run 005 sign-off | 29f241d |
| Outline | 3:2 at 53% | 189.540 x 126.360 um die, 52.9% starting utilization, 56.4% placed | run 005 | 29f241d |
| Setup, every mode and corner | no violation | -2.3 ps func SS (1 endpoint, into an SRAM), others met | run 005 sign-off | 29f241d |
| Hold, every mode and corner | no violation | -7.3 ps func and shift FF (1 endpoint, a scan link), others met | run 005 sign-off | 29f241d |
| Filter stage balance | within 80 ps at routed sign-off | 34.0 ps at SS, 20.6 ps at TT, 21.3 ps at FF, on sign-off's routed timing | run 005 own checks | 29f241d |
| SLVT share | at most 25% | 4.31% of the standard cells | run 005 own checks | 29f241d |
| Slew, capacitance, fanout | Liberty and SDC limits | met in both modes at every corner | run 005 sign-off | 29f241d |
| Clock of `clk` | port registers within 44 ps of the mean; clock pin slew at TT at most 60 ps | 21.7 ps port skew; mean insertion 393 ps SS, 281 TT, 219 FF; tree skew 73 ps SS; clock pin slew 32 ps at TT | run 005 sign-off, `make clock-report` | 29f241d |
| Static IR drop | 3% per rail | 3.24% VDD, 2.71% VSS (estimate, typical SRAM view) | run 005 sign-off | 29f241d |
| Power, workload run, TT | reported | 69.5 mW, 37.4 mW of it in the SRAMs (estimate) | run 005 sign-off | 29f241d |
| DRC, LVS, routing | clean | clean, 0 router violations (ASAP7 has no antenna rules) | run 005 sign-off | 29f241d |
| Equivalence, gate-level simulation | pass | pass | run 005 sign-off | 29f241d |
| RTL comparison of the layout | every register and SRAM input | 389 of 389 outputs; 23 of 6,573 registers and 8 of 600 SRAM inputs unmatched | run 005 sign-off | 29f241d |
| Scan shift through every chain | pattern intact | 7 chains of 893 or 894 and one of 75 on the routed netlist, intact | run 005 own checks (`make check-scan-shift`) | 29f241d |
| Four-state reset simulation | no control output unknown | pass on the routed netlist | run 005 own checks | 29f241d |
| Floorplan and scan rules | 9 rules | all 9 hold on the routed database | run 005 own checks | 29f241d |

Open items stand in [signoff/pending](signoff/pending) with their figures.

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
| `make cts`, `make route`, `make finish` | The back end to GDS; the route stage ends with the ECO stage (`flow/eco.tcl`) ahead of the fill cells |
| `make views` | Liberty views at SS and FF and the abstract LEF of the routed block |
| `make signoff` | The whole block from a clean checkout to GDS with its views, then `signoff run signoff/psf.toml` and the block's own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make clock-report`, `make picture`, `make congestion` | Insertion delay and skew at each corner, the layout picture and the congestion picture of a database |
| `python3 scripts/timing_excerpt.py build/signoff/psf` | The worst setup and hold path of each mode and corner of a sign-off run |
| `python3 model/psf_model.py generate` | The testbench cases in `tests/cases` from the reference model |

`build/` holds every result and is not committed.
