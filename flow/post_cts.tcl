# ----------------------------------------------------------------------------
# post_cts.tcl  SRAM clocks on the register tree, then timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_slack.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Leaf nets of the core clock that no clock gate feeds: a tree buffer drives
# them and no further buffer, and the path back from it to the clk port holds
# buffers only. The tree builder also hangs single registers on inner buffers
# of its H-tree. An SRAM fed beside one of those sat a buffer above the
# registers in run 007.
proc ungated_clock_leaf {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return NULL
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
# around an SRAM, the routed slew reaches 140 ps. Such a leaf buffer moves to
# the center of its registers. Where they lie on both sides of an SRAM, split
# at the widest gap between them, the far side gets a copy of the buffer on
# the same parent net. Both keep the depth of the tree.
set leaf_reach [expr {20 * $dbu}]
set leaf_nets  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  dict set leaf_nets [$net getName] $net
}

set moved  0
set copies 0
dict for {name net} $leaf_nets {
  set driver NULL
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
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
    incr part
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    if {$part == 1} {
      if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
        $driver setLocation $x $y
        incr moved
      }
      continue
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_copy"]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set copy_net [odb::dbNet_create $block "[$net getName]_copy"]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
  }
}
puts "Clock tree: $moved leaf buffers moved to their registers, $copies copied across an SRAM"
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

# Setup first. Hold then may use the LVT delay cells HB1xp67 to HB4xp67,
# which the platform bars with every other xp cell: one HB4xp67 delays as
# much as three BUFx2 in 0.38 um of row in place of 0.81. Run 005's rebuild
# at 35a5185 put 2,711 BUFx2 on hold paths, 813 of them in the 2.8 um strip
# beside the west pass-through fence; global-route repair then found that
# strip full and pushed 310 cells up to 37 um away (-226 ps at SS).
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {[llength $hold_cells] != 8} {
  error "expected the four LVT delay cells at both corners, found [llength $hold_cells] views"
}
repair_timing_helper -setup
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

# ----------------------------------------------------------------------------
# Pass-through port buffers into the fences
# ----------------------------------------------------------------------------

# The input buffer and the hold cells between a fret_in port and its stage 1
# register, and the inverter and buffers between a stage 2 register and its
# fret_out port,
# serve that register alone. They join its fence, which stands half empty,
# so that the strip between fence and SRAM keeps room for later repair.
# Cells are taken nearest the register first while the fence's rows stay
# under 85% full.
proc fence_fill {group} {
  set area 0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set box  [lindex [[$group getRegion] getBoundaries] 0]
  return [list $area [expr {[$box getDX] * double([$box getDY])}]]
}

proc buffer_master {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match HB* $name] || [string match INV* $name]}
}

# Single-sink buffers and inverters from a register pin towards a port: back through D for
# stage 1, forward from QN for stage 2
proc port_buffers {inst side} {
  set found {}
  set iterm [$inst findITerm [expr {$side eq "in" ? "D" : "QN"}]]
  if {$iterm eq "NULL"} {
    return $found
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set next NULL
    set sinks 0
    foreach other [$net getITerms] {
      # A scan chain's next flip-flop shares the output net of stage 2
      if {[[$other getMTerm] getName] eq "SI"} continue
      if {[$other isOutputSignal]} {
        if {$side eq "in"} { set next [$other getInst] }
      } else {
        incr sinks
        if {$side eq "out"} { set next [$other getInst] }
      }
    }
    if {$sinks != 1 || $next eq "NULL" || ![buffer_master $next] || [$next getGroup] ne "NULL"} break
    lappend found $next
    set iterm [$next findITerm [expr {$side eq "in" ? "A" : "Y"}]]
  }
  return $found
}

foreach {stage side} {stage1 in stage2 out} {
  set group [$block findGroup fret_$stage]
  if {$group eq "NULL"} {
    error "fence group fret_$stage not found"
  }
  set rings {}
  foreach inst [$group getInsts] {
    set depth 0
    foreach buffer [port_buffers $inst $side] {
      lappend rings [list $depth $buffer]
      incr depth
    }
  }
  lassign [fence_fill $group] area capacity
  set joined 0
  foreach entry [lsort -integer -index 0 $rings] {
    set buffer [lindex $entry 1]
    set master [$buffer getMaster]
    set size   [expr {[$master getWidth] * double([$master getHeight])}]
    if {$area + $size > 0.85 * $capacity} break
    $group addInst $buffer
    set area [expr {$area + $size}]
    incr joined
  }
  puts [format "Fence fret_%s: %d of %d port buffers joined, rows %.0f%% full" \
    $stage $joined [llength $rings] [expr {100.0 * $area / $capacity}]]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

corner_slack "clock tree repaired"
