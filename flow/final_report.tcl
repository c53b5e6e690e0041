# ----------------------------------------------------------------------------
# final_report.tcl  Slack at each corner on extracted parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_slack.tcl]

# The stock report reads the SPEF once for all corners, which shifts hold at
# the fast corner. It is read again for each corner here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

corner_slack "final"
foreach corner $::env(CORNERS) {
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}
