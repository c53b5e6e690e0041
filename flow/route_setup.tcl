# ----------------------------------------------------------------------------
# route_setup.tcl  Congestion reports and repair margin before global route
# ----------------------------------------------------------------------------

# Congestion reports of an earlier run would be read as this run's overflow
# by route_check.tcl, so they go first.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}

# Setup margin of the repair at global route
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_SLACK_MARGIN)
