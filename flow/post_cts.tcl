# ----------------------------------------------------------------------------
# post_cts.tcl  SRAM clocks on the register tree, then timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_slack.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Leaf nets of the core clock that no clock gate feeds: a tree buffer drives
# them, and the path back from it to the clk port holds buffers only.
proc ungated_clock_leaf {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    return NULL
  }
  set trunk [[$driver findITerm A] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$trunk getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return $driver
      }
    }
    set source NULL
    foreach iterm [$trunk getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} {
      return NULL
    }
    set trunk [[$source findITerm A] getNet]
  }
  return NULL
}

set leaves {}
set seen   [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driver [ungated_clock_leaf $net]
  if {$driver ne "NULL"} {
    lappend leaves $driver
  }
}
if {![llength $leaves]} {
  error "no ungated leaf of the clk tree found for the SRAM clock pins"
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer. It then sits one buffer below that net
# like the registers of the leaf, while no leaf carries the long wire to an
# SRAM pin.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  lassign $entry name original
  if {$original ne "clk"} {
    error "$name/clk was on $original before the tree, not on the clk port"
  }
  set sram [$block findInst $name]
  set pin  [$sram findITerm clk]
  set box  [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest  NULL
  set shortest Inf
  foreach leaf $leaves {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - $x) + abs([$leaf_box yMin] - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest  $leaf
    }
  }

  # Placed in the channel the pins face, for legalization to settle
  set master [$nearest getMaster]
  set label  [string map {. _} $name]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$label"]
  set macro  [$sram getBBox]
  if {$x > ([$macro xMin] + [$macro xMax]) / 2} {
    set buffer_x [expr {[$macro xMax] + $dbu}]
  } else {
    set buffer_x [expr {[$macro xMin] - $dbu - [$master getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_clock_$label"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "Clock tree: %s/clk on its own buffer, fed beside %s %.1f um away" $name [$nearest getName] \
    [expr {$shortest / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Long leaves
# ----------------------------------------------------------------------------

# The tree builder leaves many leaf buffers at branch points of its H-tree,
# 20 to 55 um from their registers. Where that wire runs up an SRAM channel or
# around an SRAM, the routed slew reaches 140 ps. The registers of such a
# leaf get a buffer of their own at their center, one for each group on
# either side of the widest gap between them.
set leaf_reach  [expr {20 * $dbu}]
set leaf_buffer BUFx12_ASAP7_75t_L
set leaf_nets   [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  dict set leaf_nets [$net getName] $net
}

estimate_parasitics -placement
set split_leaves 0
dict for {name net} $leaf_nets {
  set driver NULL
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [list {*}[[$iterm getInst] getLocation] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$driver eq "NULL"} continue
  lassign [$driver getLocation] driver_x driver_y

  set loads  [lsort -integer -index 0 $loads]
  set split  [llength $loads]
  set widest 0
  for {set index 1} {$index < [llength $loads]} {incr index} {
    set gap [expr {[lindex $loads $index 0] - [lindex $loads [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set split  $index
    }
  }
  if {$widest < 10 * $dbu} {
    set split [llength $loads]
  }

  set part 0
  foreach group [list [lrange $loads 0 [expr {$split - 1}]] [lrange $loads $split end]] {
    if {![llength $group]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_reach} continue
    set label "clock_leaf_[incr part]_[string map {. _ [ _ ] _ \\ {}} $name]"
    insert_buffer -buffer_cell $leaf_buffer -load_pins [lmap load $group {get_pins [lindex $load 2]}] \
      -buffer_name $label -net_name $label -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {$part} {
    incr split_leaves
  }
}
puts "Clock tree: $split_leaves leaves far from their registers buffered again"
detailed_placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers, which exists only
# once the tree is built, so the constraints are read again here. SDC_FILE is
# cleared by this stage and the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(PSF_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_latency
corner_slack "clock tree"

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

corner_slack "clock tree repaired"
