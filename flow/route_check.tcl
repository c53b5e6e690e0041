# ----------------------------------------------------------------------------
# route_check.tcl  Slew repair, overflow check and slack after global route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_slack.tcl]

# The stock stage repairs slew and capacitance before its timing repair,
# whose hold buffers and legalization then lengthen nets again. Routed, such
# nets reached 437 ps of slew against 320, so the repair runs once more. Its
# buffers cost up to 75 ps of setup, which the timing repair after it wins
# back.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_timing.rpt
estimate_parasitics -global_routing

# The router writes a congestion report for every pass that ends with
# overflow. Detailed routing must not start on such a guide. Reports of the
# intermediate iterations (congestion-N.rpt) are left aside, since later
# iterations clear what they show.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  if {[regexp {congestion-\d+\.rpt$} $report]} continue
  if {[file size $report] > 0} {
    error "global route overflows, see $report"
  }
}

corner_slack "global route"
