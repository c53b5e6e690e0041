# ----------------------------------------------------------------------------
# corner_slack.tcl  Setup and hold slack at each corner
# ----------------------------------------------------------------------------

# Prints one line per corner and appends it to the stage's slack report, so
# that the slow and fast figures are never read as one worst value.
proc corner_slack {stage} {
  set lines [list [format "%-22s %-6s %10s %12s %10s %12s" stage corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
  foreach corner $::env(CORNERS) {
    set values {}
    foreach side {-max -min} {
      lappend values [sta::worst_slack -scene $corner $side] [sta::total_negative_slack -scene $corner $side]
    }
    lappend lines [format "%-22s %-6s %10.1f %12.1f %10.1f %12.1f" $stage $corner {*}$values]
  }
  set report [open $::env(REPORTS_DIR)/corner_slack.rpt a]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}
