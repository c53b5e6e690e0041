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

# In SPEF a net's inner nodes are written net:index and an instance's pins
# instance:pin. A net that bears the name of an instance loses its inner
# nodes when an extraction is read back (STA-1652), and its slew and delay
# are then read without its wire: the first build of run 008 had 391 such
# nets, the scan enable tree's. The stage stops on any.
set shared {}
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    lappend shared [$net getName]
  }
}
if {[llength $shared]} {
  error "[llength $shared] nets bear the name of an instance, which SPEF cannot tell apart, among them [lrange $shared 0 4]"
}

# Scan enable tree
set enable_slew 0.0
foreach pin [get_pins {*/SE scan_enable_*/A}] {
  set enable_slew [expr {max($enable_slew, [get_property $pin slew_max])}]
}
puts [format "Scan enable: worst slew %.1f ps at global route" $enable_slew]
