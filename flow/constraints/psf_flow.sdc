# ----------------------------------------------------------------------------
# psf_flow.sdc  Implementation constraints of psf, both modes in one
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source $::env(PSF_FUNC_SDC)

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The flow leaves scan_en free, so that the resizer repairs the enable's
# fanout tree for slew and capacitance, and the clock gates' test enables
# are timed. With the enable held at 0, run 005 reached the routed block
# with 36 enable pins over the slew limit. Sign-off holds it in each mode.
# Here it is an input of each clock domain, due within that clock's period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core   0 [get_ports scan_en]
set_input_delay {*}$config 0 [get_ports scan_en] -add_delay

# One port serves the chains of both domains. The tester changes it only
# while the clocks are stopped or shifting at 10 ns, so a launch on one
# clock and a capture on the other never occurs.
set_false_path -from [get_clocks clk]     -through [get_ports scan_en] -to [get_clocks cfg_clk]    ;# enable of both domains, no crossing
set_false_path -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks clk]        ;# enable of both domains, no crossing
