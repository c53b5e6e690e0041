# ----------------------------------------------------------------------------
# eco.tcl  Last repair on the routed database, ahead of the fill cells
# ----------------------------------------------------------------------------
# Sourced by the fill stage on 5_2_route.odb before any filler is placed.
# The routed block is extracted and timed at both corners. With nothing
# missed, the database passes on unchanged. Otherwise two steps follow, the
# second only where the first leaves a miss:
#
# 1. Threshold voltage swaps, which change no wire. The LVT and SLVT cells
#    share their layout apart from the implant layers.
# 2. In-place sizing of the drivers of slew and capacitance misses, resizer
#    repair of what sizing leaves, legalization of new and resized cells
#    only, and routing of the nets that changed. Every other wire stays.
#
# The block is then extracted and timed again, and the swaps of step 1 run
# once more where a miss remains. Every change goes to 5_3_eco_changes.rpt.

source [file join [file dirname [info script]] corner_slack.tcl]
source [file join [file dirname [info script]] extract.tcl]

# Margins of this stage, smaller than the flow's: only what the extracted
# layout misses is repaired, so that the patch stays small.
set eco_setup_margin 5.0
set eco_hold_margin  5.0
set eco_drv_margin   50

set ::eco_start   [clock seconds]
set ::eco_changes [open $::env(REPORTS_DIR)/5_3_eco_changes.rpt w]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Change report and timing
# ----------------------------------------------------------------------------

proc eco_note {line} {
  puts "ECO: $line"
  puts $::eco_changes $line
  flush $::eco_changes
}

proc eco_close {} {
  eco_note [format "run time %.1f min" [expr {([clock seconds] - $::eco_start) / 60.0}]]
  close $::eco_changes
}

# Worst setup and hold slack over the corners, and the electrical misses
proc eco_misses {} {
  set setup Inf
  set hold  Inf
  foreach corner $::env(CORNERS) {
    set setup [expr {min($setup, [corner_worst $corner max])}]
    set hold  [expr {min($hold,  [corner_worst $corner min])}]
  }
  return [dict create setup $setup hold $hold \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]]
}

proc eco_missed {misses} {
  expr {[dict get $misses setup] < 0 || [dict get $misses hold] < 0 ||
        [dict get $misses slew] > 0 || [dict get $misses cap] > 0}
}

proc eco_summary {misses} {
  format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    [dict get $misses setup] [dict get $misses hold] [dict get $misses slew] [dict get $misses cap]
}

proc eco_report {stage misses} {
  corner_slack $stage
  eco_note "$stage: [eco_summary $misses]"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

puts $::eco_changes "# 5_3_eco_changes.rpt  Changes of flow/eco.tcl to 5_2_route.odb"
extract_block $::env(RESULTS_DIR)/5_2_route_routed
set misses [eco_misses]
eco_report "routed, extracted" $misses

if {![eco_missed $misses]} {
  eco_note "nothing missed, the routed database passes on unchanged"
  eco_close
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

proc eco_swap {cell twin reason} {
  set from [get_property $cell ref_name]
  replace_cell $cell $twin
  eco_note "swap [get_full_name $cell] $from -> [get_property $twin name] ($reason)"
}

# Pins over their slew limit, or output pins over their capacitance limit
proc eco_limit_pins {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Driving cells of the nets with a slew or capacitance miss, clock nets
# excepted
proc eco_limit_drivers {} {
  set drivers [dict create]
  foreach name [concat [eco_limit_pins -max_slew] [eco_limit_pins -max_capacitance]] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set net  [sta::sta_to_db_net [get_nets -of_objects $driver]]
      if {[$net getSigType] eq "CLOCK"} continue
      dict set drivers [get_full_name $cell] $cell
    }
  }
  return $drivers
}

# The three kinds of swap, with the number of cells each changed
proc eco_swaps {setup_margin hold_margin} {
  # Setup: LVT to SLVT on every path below the margin, for a few rounds
  set setup_swaps 0
  for {set round 0} {$round < 6} {incr round} {
    set count 0
    dict for {name entry} [eco_path_cells max $setup_margin] {
      lassign $entry cell ref
      set twin [eco_twin $ref L SL]
      if {$twin eq ""} continue
      eco_swap $cell $twin setup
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
        replace_cell $cell [lindex [get_lib_cells */$ref] 0]
        continue
      }
      eco_note "swap $name $ref -> [get_property $twin name] (hold)"
      incr count
    }
    if {!$count} break
    incr hold_swaps $count
  }

  # Slew: an LVT driver of a pin over its limit becomes SLVT, whose stronger
  # drive gives a faster edge on the same wire
  set slew_swaps 0
  dict for {name cell} [eco_limit_drivers] {
    set twin [eco_twin [get_property $cell ref_name] L SL]
    if {$twin eq ""} continue
    eco_swap $cell $twin slew
    incr slew_swaps
  }

  return [list $setup_swaps $hold_swaps $slew_swaps]
}

lassign [eco_swaps $eco_setup_margin $eco_hold_margin] setup_swaps hold_swaps slew_swaps
eco_note "step 1: $setup_swaps cells to SLVT for setup, $hold_swaps cells to LVT for hold, $slew_swaps drivers to SLVT for slew"
set misses [eco_misses]
eco_report "threshold swaps" $misses
if {![eco_missed $misses]} {
  eco_note "the threshold swaps closed every miss, no wire changed"
  eco_close
  return
}

# ----------------------------------------------------------------------------
# Step 2: sizing and resizer repair
# ----------------------------------------------------------------------------

# Master without its threshold voltage, so that a swap is not taken for a
# new layout
proc eco_layout {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {}
}

proc eco_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

set nets_before  [dict create]
set insts_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [eco_pins $net]
}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Stronger cells of the same function and threshold voltage, smallest first
proc eco_stronger {cell} {
  set ref [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $ref]} {
    return {}
  }
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_(L|SL)$} $ref -> function vt]} {
    return {}
  }
  set current [lindex [get_lib_cells */$ref] 0]
  set area    [get_property $current area]
  set candidates {}
  foreach candidate [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
    set name [get_property $candidate name]
    foreach pattern [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}] {
      if {[string match $pattern $name]} {
        set name ""
      }
    }
    if {$name eq "" || [get_property $candidate area] <= $area} continue
    if {![sta::equiv_cells $current $candidate]} continue
    lappend candidates [list [get_property $candidate area] $candidate]
  }
  return [lmap entry [lsort -real -index 0 $candidates] {lindex $entry 1}]
}

# Each driver of a slew or capacitance miss takes the smallest stronger cell
# that clears its net without a new miss elsewhere. The extracted wire stays
# valid for it, since the cell keeps its place but for legalization.
proc eco_size_drivers {} {
  set sized 0
  dict for {name cell} [eco_limit_drivers] {
    if {![dict exists [eco_limit_drivers] $name]} continue
    set ref    [get_property $cell ref_name]
    set before [eco_misses]
    set count  [expr {[dict get $before slew] + [dict get $before cap]}]
    set chosen ""
    foreach candidate [eco_stronger $cell] {
      replace_cell $cell $candidate
      set after [eco_misses]
      if {[dict exists [eco_limit_drivers] $name]} continue
      if {[dict get $after slew] + [dict get $after cap] >= $count} continue
      if {[dict get $after setup] < min([dict get $before setup], 0)} continue
      set chosen [get_property $candidate name]
      break
    }
    if {$chosen eq ""} {
      replace_cell $cell [lindex [get_lib_cells */$ref] 0]
      eco_note "no stronger cell clears the net of $name ($ref)"
      continue
    }
    incr sized
  }
  return $sized
}

set sized [eco_size_drivers]
set misses [eco_misses]
eco_note "step 2: $sized drivers sized up for slew and capacitance"
eco_report "sized" $misses

# Pin swaps and buffer removal would rewire cells in place; the resizer
# keeps to sizing and new buffers here. Setup and hold are repaired on the
# extracted parasitics.
if {[dict get $misses setup] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -verbose
}
if {[dict get $misses hold] < 0} {
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_buffer_removal -verbose
  set_dont_use $hold_cells
}

# Slew and capacitance misses that sizing left go to the resizer, on
# placement estimates and with every other net held. Placement estimates
# put the scan enable's pins at under 320 ps where the routed wire gave 420
# (run 005), so those nets are repaired to half the limit.
set drivers [eco_limit_drivers]
if {[dict size $drivers]} {
  set frozen {}
  set repaired [dict create]
  dict for {name cell} $drivers {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      dict set repaired [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $repaired [$net getName]]} continue
    $net setDoNotTouch 1
    lappend frozen $net
  }
  estimate_parasitics -placement
  repair_design -slew_margin $eco_drv_margin -cap_margin $eco_drv_margin -verbose
  foreach net $frozen {
    $net setDoNotTouch 0
  }
  eco_note "step 2: resizer repair on the nets of [dict size $drivers] drivers that sizing left"
}

# ----------------------------------------------------------------------------
# Step 2: legalization
# ----------------------------------------------------------------------------

# Only new and resized cells are legalized; the rest keep their places.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts_before $name]} continue
  if {[eco_layout [lindex [dict get $insts_before $name] 0]] ne [eco_layout [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Every change against the routed database. New, resized and moved cells
# and nets whose pins changed are routed again.
set touched [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set state  [list $master {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $insts_before $name]} {
    lassign [$inst getLocation] x y
    eco_note [format "new %s %s at (%.3f, %.3f)" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  } else {
    set old [dict get $insts_before $name]
    if {$old eq $state} continue
    set from [lindex $old 0]
    if {[eco_layout $from] ne [eco_layout $master]} {
      eco_note "resize $name $from -> $master"
    } elseif {$from ne $master} {
      eco_note "swap $name $from -> $master (resizer)"
    }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
      lassign $old - x0 y0
      lassign $state - x1 y1
      eco_note [format "move %s by (%.3f, %.3f)" $name [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    } elseif {[eco_layout $from] eq [eco_layout $master]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $insts_before] {
  if {[$block findInst $name] eq "NULL"} {
    eco_note "removed $name [lindex [dict get $insts_before $name] 0]"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_pins $net]} {
    dict set touched $name $net
  }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if {[file exists $::env(REPORTS_DIR)/congestion_eco.rpt] && [file size $::env(REPORTS_DIR)/congestion_eco.rpt] > 0} {
  error "ECO global route overflows, see $::env(REPORTS_DIR)/congestion_eco.rpt"
}

# ----------------------------------------------------------------------------
# Step 2: detailed routing of the changed nets
# ----------------------------------------------------------------------------

# The router takes every net of the block into its first pass, guides or
# not: with guides for the changed nets only, that pass still ran over the
# whole die at the memory of a full route (15 GB at a fifth of it), and with
# the guides of global routing on every net it routed each one a second time
# over its own wires (run 004: 800,000 violations in the first pass). The
# router leaves special nets alone, so every unchanged net becomes special
# for the run. Its wire is set aside, and near the changed nets its shapes
# stand in as special wires, which the router treats as obstacles. Its pins
# are disconnected as well, because the router crashes writing access
# points for pins of special nets. All of it is undone after routing.
set eco_margin [expr {10 * $dbu}]

# Shapes of a routed wire: {layer x0 y0 x1 y1} for wires and patches, and
# {via x y} for vias
proc eco_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set last {}
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last  {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set ext [expr {$width / 2}]
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        set ext [lindex [$decoder getPoint_ext] 2]
      }
      if {[llength $last]} {
        lassign $last x0 y0 ext0
        set half [expr {$width / 2}]
        if {$y0 == $y && $x0 != $x} {
          lassign [expr {$x0 < $x ? [list $x0 $ext0 $x $ext] : [list $x $ext $x0 $ext0]}] low low_ext high high_ext
          lappend shapes [list $layer [expr {$low - $low_ext}] [expr {$y - $half}] [expr {$high + $high_ext}] [expr {$y + $half}]]
        } elseif {$x0 == $x && $y0 != $y} {
          lassign [expr {$y0 < $y ? [list $y0 $ext0 $y $ext] : [list $y $ext $y0 $ext0]}] low low_ext high high_ext
          lappend shapes [list $layer [expr {$x - $half}] [expr {$low - $low_ext}] [expr {$x + $half}] [expr {$high + $high_ext}]]
        }
      }
      set last [list $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      lassign $last x y
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend shapes [list $via $x $y]
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last  [list $x $y [expr {$width / 2}]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The Tcl interface cannot return a patch, so its offsets are read from
      # the wire's data behind the opcode.
      lassign $last x y
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx0 dy0 dx1 dy1
      lappend shapes [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  return $shapes
}

proc eco_overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}
}

# Bounding box of each changed net's guides, widened by the margin
proc eco_regions {nets margin} {
  set regions [dict create]
  foreach net $nets {
    set box {}
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set edges [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {![llength $box]} {
        set box $edges
        continue
      }
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
    if {![llength $box]} continue
    lassign $box x0 y0 x1 y1
    dict set regions $net [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  return $regions
}

# Tiles of 5 um that the regions cover, to find the nets near them quickly
proc eco_tiles {x0 y0 x1 y1} {
  set size 5000
  set tiles {}
  for {set x [expr {int(floor(double($x0) / $size))}]} {$x <= int(floor(double($x1) / $size))} {incr x} {
    for {set y [expr {int(floor(double($y0) / $size))}]} {$y <= int(floor(double($y1) / $size))} {incr y} {
      lappend tiles $x,$y
    }
  }
  return $tiles
}

# Every unchanged net is held: guides and wire set aside, pins disconnected,
# special wires where its guides come near a changed net
proc eco_hold {block touched regions} {
  set covered [dict create]
  foreach box [dict values $regions] {
    foreach tile [eco_tiles {*}$box] {
      dict set covered $tile 1
    }
  }
  set held [dict create]
  set obstacles 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set guides [lmap guide [$net getGuides] {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
    }]
    $net clearGuides
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set near [expr {![llength $guides]}]
      foreach guide $guides {
        set rect [lindex $guide 2]
        foreach tile [eco_tiles [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
          if {[dict exists $covered $tile]} {
            set near 1
            break
          }
        }
        if {$near} break
      }
      if {$near} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [eco_shapes $wire] {
          if {[llength $shape] == 3} {
            lassign $shape via x y
            odb::dbSBox_create $swire $via $x $y NONE
          } else {
            lassign $shape layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
          }
        }
        incr obstacles
      }
      $wire detach
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    $net setSpecial
    dict set held $net [list $guides $wire $iterms]
  }
  return [list $held $obstacles]
}

proc eco_restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via box congested
    odb::dbGuide_create $net $layer $via $box $congested
  }
}

proc eco_release {held} {
  dict for {net entry} $held {
    lassign $entry guides wire iterms
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $iterms {
      $iterm connect $net
    }
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    eco_restore_guides $net $guides
  }
}

eco_note "step 2: [dict size $touched] nets routed again"
dict for {name net} $touched {
  if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "ECO: changed net $name has no guides from global routing"
  }
}
foreach name [lsort [dict keys $touched]] {
  puts $::eco_changes "reroute $name"
}

# A pin of a changed net can find every access taken by the wires of
# unchanged nets, which stops the router (DRT-1231). The nets with shapes
# over that pin are then routed again as well.
set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
set stage_log  [expr {[info exists ::env(LOG_DIR)] ? "$::env(LOG_DIR)/5_3_fillcell.log" : ""}]
for {set attempt 1} {1} {incr attempt} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set regions [eco_regions [dict values $touched] $eco_margin]
  lassign [eco_hold $block $touched $regions] held obstacles
  eco_note "step 2: [dict size $held] unchanged nets held, $obstacles of them as obstacles near the changed nets"

  set log_size [expr {$stage_log ne "" && [file exists $stage_log] ? [file size $stage_log] : -1}]
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]

  # Every new shape must lie in its net's region, whose obstacles the router
  # saw.
  set outside 0
  dict for {net box} $regions {
    if {[$net getWire] eq "NULL"} continue
    lassign $box rx0 ry0 rx1 ry1
    foreach shape [eco_shapes [$net getWire]] {
      if {[llength $shape] == 3} continue
      lassign $shape layer x0 y0 x1 y1
      if {$x0 < $rx0 || $y0 < $ry0 || $x1 > $rx1 || $y1 > $ry1} {
        incr outside
      }
    }
  }
  eco_release $held
  if {$outside} {
    error "ECO: $outside routed shapes lie outside the region of obstacles"
  }
  if {!$failed} break

  if {$attempt == 3 || ![string match *DRT-1231* $message] || $log_size < 0} {
    error "ECO: detailed routing stopped: $message"
  }
  set log [open $stage_log]
  seek $log $log_size
  set text [read $log]
  close $log
  set added 0
  foreach line [split $text "\n"] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [regexp -all -inline {\S+/\S+} $line] {
      set iterm [$block findITerm [string trim $word "(),."]]
      if {$iterm eq "NULL"} continue
      set box [$iterm getBBox]
      set near [list [expr {[$box xMin] - $dbu / 2}] [expr {[$box yMin] - $dbu / 2}] [expr {[$box xMax] + $dbu / 2}] [expr {[$box yMax] + $dbu / 2}]]
      foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
        foreach shape [eco_shapes [$net getWire]] {
          if {[llength $shape] == 3 || ![eco_overlaps $near {*}[lrange $shape 1 end]]} continue
          odb::dbWire_destroy [$net getWire]
          dict set touched [$net getName] $net
          puts $::eco_changes "reroute [$net getName] (DRT-1231 at $word)"
          incr added
          break
        }
      }
    }
  }
  if {!$added} {
    error "ECO: detailed routing stopped with DRT-1231 and no net to release"
  }
  eco_note "step 2: $added more nets routed again after DRT-1231"
}

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
}
eco_note "step 2: $violations routing violations"
if {$violations} {
  error "ECO: detailed routing left $violations violations, see $drc_report"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
eco_note "step 2: $antennas antenna violations"

set status [open /proc/[pid]/status]
if {[regexp {VmHWM:\s+(\d+)} [read $status] -> peak]} {
  eco_note [format "peak memory %.1f GB" [expr {$peak / 1048576.0}]]
}
close $status

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_block $::env(RESULTS_DIR)/5_2_route_eco
set misses [eco_misses]
eco_report "rerouted, extracted" $misses

# The reroute moves wires on paths that the first swaps had closed, so the
# swaps run again on the new extraction (run 005 ended 2.3 ps short of setup
# on a path whose cells were left LVT after its reroute).
if {[eco_missed $misses]} {
  lassign [eco_swaps $eco_setup_margin $eco_hold_margin] setup_swaps hold_swaps slew_swaps
  eco_note "swaps after routing: $setup_swaps cells to SLVT for setup, $hold_swaps cells to LVT for hold, $slew_swaps drivers to SLVT for slew"
  set misses [eco_misses]
  eco_report "swapped after reroute" $misses
}

if {[eco_missed $misses]} {
  set rule [string repeat * 76]
  puts $rule
  eco_note "MISS LEFT: the ECO ends with [eco_summary $misses]"
  puts $rule
}
eco_close
