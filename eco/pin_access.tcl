# ----------------------------------------------------------------------------
# pin_access.tcl  Pin access of the block again, between routing rounds
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSF_ECO_ROUTE_IN) 5_0_eco_start.sdc

set start [clock seconds]
pin_access

set log [open $::env(REPORTS_DIR)/5_0_eco_edit.rpt a]
puts $log [format "pin access: run time %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $log
orfs_write_db $::env(PSF_ECO_ROUTE_OUT)
