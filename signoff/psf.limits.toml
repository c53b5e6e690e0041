# PSF block: the specification's limits for sign-off

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power from the top

[power]
macro_mw.fakeram_256x64 = 1.5       # each SRAM, for the drop analysis

[timing]
max_delay_ns = 0.8888               # crossings and asynchronous resets: one core period

# Clocks. The first entry that matches binds, so each names its mode.

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8888             # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0                # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

# Port budgets, from the mean clock arrival at the registers

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "imp_*"                 # import port
modes     = ["func"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "lane*"                 # pair lanes
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "fret_*"                # pass-through bus, distant neighbors
modes     = ["func"]
input_ns  = [0.0, 0.489]
output_ns = [0.0, 0.489]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "csr_*"                 # control port, on cfg_clk
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"                     # clocks, resets and scan ports
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Throughput: one full 64-atom home cell in the workload run

[[goal]]
figure = "bench_home_cell_cycles"
max    = 7400

# Outline, fixed at RTL freeze: 53% starting utilization over a 3:2 rectangle
# gave a die of 189.540 x 126.360 um

[[goal]]
figure = "die_area_um2"
min    = 23949
max    = 23951
