# ----------------------------------------------------------------------------
# post_cts.tcl  Port budgets on the built tree, then timing repair
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers, which exists only
# once the tree is built. The constraints are read again for that, and the
# stock repair after the tree is skipped so that it runs here on them.
set ::clock_tree_built 1
read_sdc $::env(PSF_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
