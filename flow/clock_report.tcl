# ----------------------------------------------------------------------------
# clock_report.tcl  Insertion delay, skew and slew at one corner
# ----------------------------------------------------------------------------

# One corner is loaded per session, so that no figure mixes two corners.
# Arrivals are taken midway between the early and late arrival at each
# register clock pin.

foreach name {PSF_CLOCK_ODB PSF_CLOCK_CORNER PSF_CLOCK_PARASITICS PSF_CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}
set corner     $::env(PSF_CLOCK_CORNER)
set parasitics $::env(PSF_CLOCK_PARASITICS)

# ----------------------------------------------------------------------------
# Libraries, design and parasitics
# ----------------------------------------------------------------------------

switch $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [lmap file $::env(SLOW_LIB_FILES) {string map {_SS_ _TT_} $file}] }
  default { error "clock report: unknown corner $corner" }
}
foreach file $libraries {
  if {![file exists $file]} {
    error "clock report: no library $file"
  }
  read_liberty $file
}

read_db $::env(PSF_CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PSF_SDC_FILE)
set_propagated_clock [all_clocks]

switch $parasitics {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $parasitics]} {
      error "clock report: no parasitics file $parasitics"
    }
    read_spef $parasitics
  }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk cfg_clk rst_n cfg_rst_n scan_en}} {
    lappend data_inputs $port
  }
}
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set report [open $::env(PSF_CLOCK_REPORT) w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

say "Clock tree at the $corner corner: [file tail $::env(PSF_CLOCK_ODB)], parasitics $parasitics"
say ""
say [format "%-8s %-10s %6s %9s %9s %9s %7s %10s %9s" clock sinks count "min ps" "mean ps" "max ps" "skew" "port off" "slew ps"]

foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set flops  {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set entry [list [get_full_name $pin] [expr {($early + $late) / 2.0}] [get_property $pin slew_max]]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend macros $entry
    } else {
      lappend flops $entry
    }
  }
  if {![llength $flops]} {
    error "clock report: $clock_name reaches no register"
  }

  set arrivals [lmap entry $flops {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set slew [tcl::mathfunc::max {*}[lmap entry $flops {lindex $entry 2}]]

  # Worst port register against the mean
  set worst_off  0.0
  set worst_port ""
  foreach entry $flops {
    lassign $entry name arrival
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![dict exists $port_registers $cell]} continue
    if {abs($arrival - $mean) > abs($worst_off)} {
      set worst_off  [expr {$arrival - $mean}]
      set worst_port $name
    }
  }
  say [format "%-8s %-10s %6d %9.1f %9.1f %9.1f %7.1f %+10.1f %9.1f" $clock_name registers [llength $flops] \
    $low $mean $high [expr {$high - $low}] $worst_off $slew]

  if {[llength $macros]} {
    set arrivals [lmap entry $macros {lindex $entry 1}]
    set macro_low  [tcl::mathfunc::min {*}$arrivals]
    set macro_high [tcl::mathfunc::max {*}$arrivals]
    say [format "%-8s %-10s %6d %9.1f %9.1f %9.1f %7s %+10.1f %9.1f" $clock_name SRAMs [llength $macros] \
      $macro_low [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $macro_high "" \
      [expr {abs($macro_low - $mean) > abs($macro_high - $mean) ? $macro_low - $mean : $macro_high - $mean}] \
      [tcl::mathfunc::max {*}[lmap entry $macros {lindex $entry 2}]]]
  }
  if {$worst_port ne ""} {
    say "         farthest port register from the mean: $worst_port"
  }
}
close $report
