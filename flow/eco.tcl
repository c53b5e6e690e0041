# ----------------------------------------------------------------------------
# eco.tcl  Last repair on the routed database, ahead of the fill cells
# ----------------------------------------------------------------------------
# Sourced by the fill stage on 5_2_route.odb before any filler is placed.
# The routed block is extracted and timed at both corners. With nothing
# missed, the database passes on unchanged. Otherwise two steps follow, the
# second only where the first leaves a miss:
#
# 1. Threshold voltage swaps, which change no wire: LVT cells on paths that
#    miss setup become SLVT, and SLVT cells on paths that miss hold become
#    LVT where setup keeps its margin. The LVT and SLVT cells share their
#    layout apart from the implant layers.
# 2. The resizer repairs setup, hold, slew and capacitance, only new and
#    resized cells are legalized, global routing routes the changed nets
#    incrementally, and detailed routing routes every signal net again from
#    the guides. Detailed routing in a session that still holds the old wires
#    routed the guides over them (a trial on the routed database of run 004
#    counted 800,000 violations in its first pass), so every signal wire is
#    removed first.
#
# The block is then extracted and timed again, and the swaps of step 1 run
# once more where a miss remains.

source [file join [file dirname [info script]] corner_slack.tcl]

# Margins of this stage, smaller than the flow's: only what the extracted
# layout misses is repaired, so that the patch stays small.
set eco_setup_margin 5.0
set eco_hold_margin  5.0
set eco_drv_margin   50

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# extract_parasitics drops the router's patches from the database it runs
# on, and a database written after it loses wires in the GDS (run 005: 7 M2
# shapes of the database missing from the GDS). The block is therefore
# written to a scratch database and extracted by a second OpenROAD process,
# and this session only reads the SPEF.
proc eco_extract {tag} {
  set stem   $::env(RESULTS_DIR)/5_2_route_$tag
  set spef   $stem.spef
  write_db $stem.odb
  set script [open $stem.extract.tcl w]
  puts $script [join [list \
    [list read_db $stem.odb] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
    [list write_spef $spef]] "\n"]
  close $script
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  exec openroad -exit -no_init -no_splash -threads $threads $stem.extract.tcl >@ stdout 2>@ stderr
  file delete $stem.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold slack over the corners, and the electrical misses
proc eco_misses {} {
  set setup Inf
  set hold  Inf
  foreach corner $::env(CORNERS) {
    set setup [expr {min($setup, [sta::worst_slack -scene $corner -max])}]
    set hold  [expr {min($hold,  [sta::worst_slack -scene $corner -min])}]
  }
  return [dict create setup $setup hold $hold \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]]
}

proc eco_report {stage misses} {
  corner_slack $stage
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $stage [dict get $misses setup] [dict get $misses hold] [dict get $misses slew] [dict get $misses cap]]
}

eco_extract routed
set misses [eco_misses]
eco_report "routed, extracted" $misses

proc eco_missed {misses} {
  expr {[dict get $misses setup] < 0 || [dict get $misses hold] < 0 ||
        [dict get $misses slew] > 0 || [dict get $misses cap] > 0}
}

if {![eco_missed $misses]} {
  puts "ECO: nothing missed, the routed database passes on unchanged"
  return
}

# ----------------------------------------------------------------------------
# Step 1: threshold voltage swaps
# ----------------------------------------------------------------------------

# Combinational cells with a data output on the paths ending below a slack
proc eco_path_cells {side slack} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay $side -slack_max $slack -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set ref  [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $ref]} continue
      dict set cells [get_full_name $cell] [list $cell $ref $pin]
    }
  }
  return $cells
}

proc eco_twin {ref from to} {
  if {![regexp "^(.*)_ASAP7_75t_${from}\$" $ref -> base]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_${to}] 0]
}

proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# All three kinds of swap, with the number of cells each changed
proc eco_swaps {setup_margin hold_margin} {
  # Setup: LVT to SLVT on every path below the margin, for a few rounds
  set setup_swaps 0
  for {set round 0} {$round < 6} {incr round} {
    set count 0
    dict for {name entry} [eco_path_cells max $setup_margin] {
      lassign $entry cell ref
      set twin [eco_twin $ref L SL]
      if {$twin eq ""} continue
      replace_cell $cell $twin
      incr count
    }
    if {!$count} break
    incr setup_swaps $count
  }

  # Hold: SLVT to LVT on paths below the margin, kept only where the cell's
  # setup slack stays above the margin
  set hold_swaps 0
  for {set round 0} {$round < 6} {incr round} {
    set count 0
    dict for {name entry} [eco_path_cells min $hold_margin] {
      lassign $entry cell ref pin
      set twin [eco_twin $ref SL L]
      if {$twin eq ""} continue
      replace_cell $cell $twin
      if {[get_property $pin slack_max] < $setup_margin} {
        replace_cell $cell [eco_twin [get_property $cell ref_name] L SL]
        continue
      }
      incr count
    }
    if {!$count} break
    incr hold_swaps $count
  }

  # Slew: the LVT driver of each pin over its limit becomes SLVT, whose
  # stronger drive gives a faster edge on the same wire
  set slew_swaps 0
  foreach name [eco_slew_pins] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set twin [eco_twin [get_property $cell ref_name] L SL]
      if {$twin eq ""} continue
      replace_cell $cell $twin
      incr slew_swaps
    }
  }

  return [list $setup_swaps $hold_swaps $slew_swaps]
}

lassign [eco_swaps $eco_setup_margin $eco_hold_margin] setup_swaps hold_swaps slew_swaps
set misses [eco_misses]
puts "ECO step 1: $setup_swaps cells to SLVT for setup, $hold_swaps cells to LVT for hold, $slew_swaps drivers to SLVT for slew"
eco_report "threshold swaps" $misses
if {![eco_missed $misses]} {
  puts "ECO: the threshold swaps closed every miss; no wire changed"
  return
}

# ----------------------------------------------------------------------------
# Step 2: resizer repair and routing
# ----------------------------------------------------------------------------

set repair_setup [expr {[dict get $misses setup] < 0}]
set repair_hold  [expr {[dict get $misses hold] < 0}]
set repair_drv   [expr {[dict get $misses slew] > 0 || [dict get $misses cap] > 0}]

# Pins of every signal net and the place and master of every instance, to
# find afterwards what the repair touched
proc eco_snapshot {} {
  set nets  [dict create]
  set insts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [list $nets $insts]
}

lassign [eco_snapshot] nets_before insts_before

if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Pin swaps and buffer removal would rewire cells in place; the resizer
# keeps to sizing and new buffers here. Setup and hold are repaired on the
# extracted parasitics.
if {$repair_setup} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -verbose
}
if {$repair_hold} {
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_buffer_removal -verbose
  set_dont_use $hold_cells
}

# Slew and capacitance are repaired on placement estimates, which the
# resizer can recompute for the nets it changes; without them it fell back
# to wire load models, judged the scan enable's nets repaired at 10% margin,
# and they came back from routing at 420 ps (run 005). Placement estimates
# put those pins at under 320 ps where the routed wire gave 420, so the
# margin is wide: repair to half the limit.
if {$repair_drv} {
  estimate_parasitics -placement
  for {set round 1} {$round <= 3} {incr round} {
    repair_design -slew_margin $eco_drv_margin -cap_margin $eco_drv_margin -verbose
    set left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "ECO step 2: repair_design round $round leaves $left slew and capacitance misses"
    if {!$left} break
  }
}
# Only new and resized cells are legalized; the rest keep their places.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts_before $name]} continue
  if {[lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The nets whose pins changed, and every net at a new, resized or moved
# instance, are counted; global routing has rerouted them. Every signal wire
# is then removed for detailed routing.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name $net
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $state} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO step 2: $changed new, resized or moved instances, [dict size $touched] nets changed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if {[file exists $::env(REPORTS_DIR)/congestion_eco.rpt] && [file size $::env(REPORTS_DIR)/congestion_eco.rpt] > 0} {
  error "ECO global route overflows, see $::env(REPORTS_DIR)/congestion_eco.rpt"
}

set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "ECO step 2: wires of $removed signal nets removed for detailed routing"

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

eco_extract eco
set misses [eco_misses]
eco_report "ECO, extracted" $misses

# The reroute moves wires on paths that the first swaps had closed, so the
# swaps run again on the new extraction (run 005 ended 2.3 ps short of setup
# on a path whose cells were left LVT after its reroute).
if {[eco_missed $misses]} {
  lassign [eco_swaps $eco_setup_margin $eco_hold_margin] setup_swaps hold_swaps slew_swaps
  puts "ECO step 2, swaps after routing: $setup_swaps cells to SLVT for setup, $hold_swaps cells to LVT for hold, $slew_swaps drivers to SLVT for slew"
  eco_report "ECO, swapped" [eco_misses]
}
