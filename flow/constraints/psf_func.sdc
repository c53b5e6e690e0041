# ----------------------------------------------------------------------------
# psf_func.sdc  Functional mode constraints of psf
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 888.8  [get_ports clk]
create_clock -name cfg_clk -period 5000.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_case_analysis 0 [get_ports scan_en]    ;# shift off, so every clock gate follows its enable

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Import
set_input_delay  {*}$core -max 356 [get_ports {imp_valid imp_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {imp_valid imp_data[*]}]
set_output_delay {*}$core -max 356 [get_ports imp_ready]
set_output_delay {*}$core -min 0   [get_ports imp_ready]

# Pair lanes
set_input_delay  {*}$core -max 400 [get_ports {lane0_ready lane1_ready}]
set_input_delay  {*}$core -min 0   [get_ports {lane0_ready lane1_ready}]
set_output_delay {*}$core -max 400 [get_ports {lane0_valid lane0_data[*] lane1_valid lane1_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {lane0_valid lane0_data[*] lane1_valid lane1_data[*]}]

# Pass-through bus
set_input_delay  {*}$core -max 489 [get_ports {fret_in_valid fret_in_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {fret_in_valid fret_in_data[*]}]
set_output_delay {*}$core -max 489 [get_ports {fret_out_valid fret_out_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {fret_out_valid fret_out_data[*]}]

# Scan chains 0 to 6
set_input_delay  {*}$core 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ----------------------------------------------------------------------------
# cfg_clk interfaces
# ----------------------------------------------------------------------------

set config [at_mean_arrival cfg_clk]

# Control port
set_input_delay  {*}$config -max 2000 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay  {*}$config -min 0    [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$config -max 2000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$config -min 0    [get_ports {csr_ack csr_rdata[*]}]

# Scan chain 7
set_input_delay  {*}$config 0 [get_ports {scan_in[7]}]
set_output_delay {*}$config 0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains carry no traffic while scan_en is low, and the shift mode holds
# them to the tester's budget. Here the zero delays above give each end its
# clock and the hold check of the shift mode, so that the flow repairs it,
# and one core period bounds setup in place of a port budget.
set_max_delay -ignore_clock_latency 888.8 -from [get_ports {scan_in[*]}]     ;# shift data only, budgeted in the shift mode
set_max_delay -ignore_clock_latency 888.8 -to   [get_ports {scan_out[*]}]    ;# shift data only, budgeted in the shift mode

# ----------------------------------------------------------------------------
# Crossings and asynchronous resets
# ----------------------------------------------------------------------------

# clk and cfg_clk are asynchronous. The control handshake holds request, data
# and acknowledge stable until the far side has synchronized them, so each
# crossing is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk]     -to [get_clocks cfg_clk]    ;# acknowledge and read data, held by the handshake
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks cfg_clk] -to [get_clocks clk]        ;# request and write data, held by the handshake
set_false_path -hold -from [get_clocks clk]     -to [get_clocks cfg_clk]                         ;# asynchronous crossing, no common edge
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]                             ;# asynchronous crossing, no common edge

# Reset inputs
# A zero input delay gives each reset the launching clock that check_setup
# asks for. The bound below replaces its setup check.
set_input_delay  {*}$core   0 [get_ports rst_n]
set_input_delay  {*}$config 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 888.8 -from [get_ports {rst_n cfg_rst_n}]    ;# asynchronous, into a two-stage synchronizer
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]                         ;# asynchronous, the synchronizer takes any arrival
