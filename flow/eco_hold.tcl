# ----------------------------------------------------------------------------
# eco_hold.tcl  Hold swaps on the filled block that change no wire
# ----------------------------------------------------------------------------
# Sourced by the final report stage before 6_final.odb is written. The block
# is extracted and timed at both corners. On each path that still misses
# hold, typically a scan link that the ECO stage's reroute shortened, a
# buffer becomes the delay cell of the same width whose pins cover the
# routed connections, so every wire stays as it is.

source [file join [file dirname [info script]] corner_slack.tcl]
source [file join [file dirname [info script]] extract.tcl]

# Delay cells of the same width as each buffer. Their input pin and the
# vertical bar of their output pin contain those of the buffer.
set hold_twins [dict create \
  BUFx2_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
  BUFx2_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL]
set hold_setup_margin 10.0

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

extract_block $::env(RESULTS_DIR)/6_hold
corner_slack "filled, extracted"

set misses [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
if {![llength $misses]} {
  puts "Hold ECO: no hold miss, the block passes on unchanged"
  return
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Routed points of a net inside an instance, in the master's coordinates
proc hold_points {inst net} {
  set box [$inst getBBox]
  set points {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $points
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint] x y
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set x [expr {$x - [$box xMin]}]
    set y [expr {$y - [$box yMin]}]
    switch [$inst getOrient] {
      R0    {}
      MX    { set y [expr {[$box getDY] - $y}] }
      MY    { set x [expr {[$box getDX] - $x}] }
      R180  { set x [expr {[$box getDX] - $x}]; set y [expr {[$box getDY] - $y}] }
      default { return {} }
    }
    lappend points [list $x $y]
  }
  return $points
}

# True when every routed point at each pin of the instance lies on the same
# pin of the other master
proc hold_twin_fits {inst master} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set mterm [$master findMTerm [[$iterm getMTerm] getName]]
    if {$mterm eq "NULL"} {
      return 0
    }
    set points [hold_points $inst $net]
    if {![llength $points]} {
      return 0
    }
    foreach point $points {
      lassign $point x y
      set inside 0
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {$x >= [$shape xMin] && $x <= [$shape xMax] && $y >= [$shape yMin] && $y <= [$shape yMax]} {
            set inside 1
          }
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

# The buffers on each missing path are swapped from the endpoint back, one
# at a time, until the endpoint meets hold. A swap that takes the endpoint's
# setup slack under the margin is undone.
set swapped 0
set left    0
foreach path_end $misses {
  set endpoint [get_property $path_end endpoint]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set cells [linsert $cells 0 [get_cells -of_objects $pin]]
    }
  }
  foreach cell $cells {
    if {[get_property $endpoint slack_min] >= 0} break
    set ref [get_property $cell ref_name]
    if {![dict exists $hold_twins $ref]} continue
    set inst   [sta::sta_to_db_inst $cell]
    set master [[ord::get_db] findMaster [dict get $hold_twins $ref]]
    if {![hold_twin_fits $inst $master]} {
      puts "Hold ECO: [get_full_name $cell] has routed points off the pins of [$master getName]"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */[$master getName]] 0]
    if {[get_property $endpoint slack_max] < $hold_setup_margin} {
      replace_cell $cell [lindex [get_lib_cells */$ref] 0]
      continue
    }
    incr swapped
    puts [format "Hold ECO: %s from %s to %s, hold slack at %s now %.1f ps" [get_full_name $cell] $ref \
      [$master getName] [get_full_name $endpoint] [get_property $endpoint slack_min]]
  }
  if {[get_property $endpoint slack_min] < 0} {
    incr left
  }
}

corner_slack "hold swaps"
puts "Hold ECO: $swapped buffers swapped to delay cells, $left endpoints still miss hold"
