# ----------------------------------------------------------------------------
# corner_slack.tcl  Setup and hold slack at each corner
# ----------------------------------------------------------------------------

# Worst and total negative slack of one corner, taken from the path ends.
# sta::worst_slack kept -510.3 ps after threshold swaps in an ECO trial on
# run 009's routed block, where no path was below zero.
proc corner_worst {corner side} {
  set worst Inf
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

proc corner_total {corner side} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + min(0.0, [get_property $path_end slack])}]
  }
  return $total
}

# Prints one line per corner and appends it to the stage's slack report, so
# that the slow and fast figures are never read as one worst value.
proc corner_slack {stage} {
  set lines [list [format "%-22s %-6s %10s %12s %10s %12s" stage corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
  foreach corner $::env(CORNERS) {
    set values {}
    foreach side {max min} {
      lappend values [corner_worst $corner $side] [corner_total $corner $side]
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
