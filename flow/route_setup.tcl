# ----------------------------------------------------------------------------
# route_setup.tcl  Stale congestion reports cleared before global route
# ----------------------------------------------------------------------------

# Congestion reports of an earlier run would be read as this run's overflow
# by route_check.tcl, so they go first.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
