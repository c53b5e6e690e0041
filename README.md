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

![Routed block, run 004](runs/img/004-routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**. The full-size RTL passes its testbench,
coverage and mutants and meets the throughput goal. The first routed block
(run 004, variant `be3`, RTL of commit 79d72d5) went through a whole
`signoff run`: 25 checks pass, among them DRC, LVS, equivalence, gate-level
simulation, crossings, clocks, routing, power and IR drop. Setup misses by
9.9 ps at SS, shift-mode hold by 9.1 ps at FF, 140 pins exceed the slew
limit, and the layout is one RTL revision older than the present RTL. The
RTL is not yet frozen. Figures below come from the runs named, at the
commits named.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench, ten runs | BENCH PASS | pass | `make bench` | 46152bf |
| Coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | `signoff run --only coverage` | 76283ae |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff run --only mutants` | 76283ae |
| Home cell cycles (workload run) | at most 7,400 | 7,362 (153 hold cycles) | `make bench` | 46152bf |
| Latency, bank address to FIFO write | at most 11 cycles | 7 on the pair path, 9 on the longest register path, RTL and stitched placement | `make check-latency-rtl`, `check-latency-netlist` | 46152bf |
| Placed cells | about 50,000 | 48,715 plus 3,603 taps, `HOME_ATOMS` = 4 | run 003 | 35a5185 |
| Outline | 3:2 at 53% | 187.92 x 125.28 um die, 52.8% | run 001 | 461523b |
| Setup at SS, placed | WNS no worse than -44 ps | +19 ps, TNS 0 | run 003 | 35a5185 |
| Filter stage balance | within 80 ps at routed sign-off | 75 ps on routed sign-off timing (run 004); 70 ps placed at 35a5185 (run 003) | run 004 | 79d72d5 |
| SLVT share | at most 25% | 3.7% (placed) | run 003 | 35a5185 |
| Setup, routed, every mode and corner | no violation | -9.9 ps func SS (10 endpoints), others met | run 004 | 79d72d5 |
| Hold, routed, every mode and corner | no violation | -9.1 ps shift FF (2 endpoints), func met (+2.6 ps FF) | run 004 | 79d72d5 |
| Slew, capacitance, fanout | Liberty and SDC limits | 140 pins over 320 ps slew at SS | run 004 | 79d72d5 |
| Clock at port registers | within 44 ps of the mean | 24 ps port skew; tree skew 62 ps, clock pin slew 41 ps at TT | run 004 | 79d72d5 |
| Static IR drop | 3% per rail | 2.95% (estimate, typical SRAM view) | run 004 | 79d72d5 |
| DRC, LVS, antennas, routing | clean | clean (ASAP7 has no antenna rules) | run 004 | 79d72d5 |
| Equivalence, gate-level simulation | pass | pass | run 004 | 79d72d5 |
| Scan shift through every chain | pattern intact | 7 chains of 893 or 894 and one of 75, intact | `make check-scan-shift` on the stitched placement | 46152bf |
| Four-state reset simulation | no control output unknown | pass on RTL and on the stitched placement | `make check-reset-sim-netlist` | 46152bf |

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
| `make cts`, `make route`, `make finish` | The back end to GDS |
| `make signoff` | The whole block from a clean checkout to GDS, then `signoff run signoff/psf.toml` and the block's own checks |
| `python3 model/psf_model.py generate` | The testbench cases in `tests/cases` from the reference model |

`build/` holds every result and is not committed.
