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

# The scan ports are left out, since the port-register rule holds in
# functional mode.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk cfg_clk rst_n cfg_rst_n scan_en} && ![string match scan_in* $name]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# ----------------------------------------------------------------------------
# Sinks by class
# ----------------------------------------------------------------------------

# Leaf buffer and class of a register's clock pin: "gated" with a clock gate
# on the way back to the port, "pass-through" for the force-return stages,
# "port" for other registers on port paths, "free" for the rest.
proc sink_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf ""
  set gated 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list $leaf $gated]
}

proc sink_class {cell gated port_registers} {
  if {[string match u_fret.* $cell]} {
    return pass-through
  }
  if {[dict exists $port_registers $cell]} {
    return port
  }
  return [expr {$gated ? "gated" : "free"}]
}

# Arrival range of each class of sinks, and the leaves whose registers come
# earliest and latest against the mean
proc sink_classes {flops macros port_registers mean} {
  set classes [dict create]
  set leaves  [dict create]
  foreach entry $flops {
    lassign $entry name arrival - inst
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    lassign [sink_leaf $inst] leaf gated
    dict lappend classes [sink_class $cell $gated $port_registers] $arrival
    dict lappend leaves $leaf $arrival
  }
  foreach entry $macros {
    dict lappend classes SRAM [lindex $entry 1]
  }
  say ""
  say "Sinks of clk by class, arrivals against the mean of all registers"
  say [format "  %-13s %6s %9s %9s %9s" class count "min ps" "mean ps" "max ps"]
  foreach class {free gated port pass-through SRAM} {
    if {![dict exists $classes $class]} continue
    set arrivals [dict get $classes $class]
    say [format "  %-13s %6d %+9.1f %+9.1f %+9.1f" $class [llength $arrivals] \
      [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
  }
  set rows {}
  dict for {leaf arrivals} $leaves {
    lappend rows [list $leaf [llength $arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}] \
      [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
  }
  set rows [lsort -real -index 2 $rows]
  say ""
  say "Leaves of clk with the earliest and latest registers (mean, min and max against the mean)"
  set count [llength $rows]
  set indices {}
  for {set index 0} {$index < $count} {incr index} {
    if {$index < 5 || $index >= $count - 5} {
      lappend indices $index
    }
  }
  foreach index $indices {
    lassign [lindex $rows $index] leaf sinks leaf_mean leaf_low leaf_high
    say [format "  %-40s %5d sinks %+8.1f %+8.1f %+8.1f ps" $leaf $sinks $leaf_mean $leaf_low $leaf_high]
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
    set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set entry [list [get_full_name $pin] [expr {($early + $late) / 2.0}] [get_property $pin slew_max] $inst]
    if {[[$inst getMaster] isBlock]} {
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
  if {$clock_name eq "clk"} {
    sink_classes $flops $macros $port_registers $mean
  }
}
close $report
