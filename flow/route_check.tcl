# ----------------------------------------------------------------------------
# route_check.tcl  Overflow check and slack after global route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_slack.tcl]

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

# Scan enable tree
set enable_slew 0.0
foreach pin [get_pins {*/SE scan_enable_*/A}] {
  set enable_slew [expr {max($enable_slew, [get_property $pin slew_max])}]
}
puts [format "Scan enable: worst slew %.1f ps at global route" $enable_slew]
