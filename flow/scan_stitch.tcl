# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched in placement order
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set port_buffer  [$db findMaster BUFx2_ASAP7_75t_L]
set clk_chains   7
set gate_penalty [expr {20 * $dbu}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Input port or driving instance of a net
proc scan_net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return [list none {}]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [scan_net_source $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "inst"} break
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Port buffer placed inside the core next to its pin, for legalization to move
proc scan_port_buffer {name master bterm} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  lassign [scan_pin_center $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Greedy nearest-neighbor order of units {x y gate instances} from a start
# point. A step to a flip-flop behind another clock gate counts a penalty on
# top of its distance, so that a chain leaves a gated group only once it is
# used up: neighbors on one gate see little skew, and the shift paths between
# them need no hold buffers.
proc scan_nearest_order {units x y penalty} {
  set order {}
  set gate  ""
  while {[llength $units]} {
    set best     0
    set shortest Inf
    set index    0
    foreach unit $units {
      lassign $unit unit_x unit_y unit_gate
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y) + ($unit_gate eq $gate ? 0 : $penalty)}]
      if {$distance < $shortest} {
        set shortest $distance
        set best     $index
      }
      incr index
    }
    set unit [lindex $units $best]
    lassign $unit x y gate
    lappend order $unit
    set units [lreplace $units $best $best]
  }
  return $order
}

# Clock gate that drives a clock pin, empty for the free tree
proc scan_clock_gate {net} {
  lassign [scan_net_source $net] kind source
  if {$kind eq "inst" && [string match ICG* [[$source getMaster] getName]]} {
    return [$source getName]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

# The reset synchronizers are plain flip-flops and stay off every chain.
set flops [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {^u_(cfg_)?rst_sync\.} [$inst getName]]} {
    error "Scan stitch: reset synchronizer [$inst getName] is a scan flip-flop"
  }
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "Scan stitch: [$inst getName] is clocked from $clock, not from clk or cfg_clk"
  }
  dict lappend flops $clock $inst
}

# Stages of one synchronizer stay together in stage order, so its first stage
# drives only its second stage in shift mode too and never ends a chain.
set units [dict create clk {} cfg_clk {}]
dict for {clock members} $flops {
  set synchronizers [dict create]
  foreach inst $members {
    if {[regexp {^(.*_sync)\.sync_stage\\?\[(\d+)\\?\]} [$inst getName] -> prefix stage]} {
      dict set synchronizers $prefix $stage $inst
      continue
    }
    set gate [scan_clock_gate [[$inst findITerm CLK] getNet]]
    dict lappend units $clock [list {*}[scan_center $inst] $gate [list $inst]]
  }
  dict for {prefix stages} $synchronizers {
    set stage_list [lmap stage [lsort -integer [dict keys $stages]] {dict get $stages $stage}]
    set gate [scan_clock_gate [[[lindex $stage_list 0] findITerm CLK] getNet]]
    dict lappend units $clock [list {*}[scan_center [lindex $stage_list 0]] $gate $stage_list]
    puts "Scan stitch: $prefix stages kept in order on the $clock chain"
  }
}

# ----------------------------------------------------------------------------
# Chain membership
# ----------------------------------------------------------------------------

# Chains 0 to 6 take equal shares of the clk flip-flops in strips from west
# to east, and chain 7 takes every cfg_clk flip-flop.
set members [dict create]
set clk_units [lsort -integer -index 0 [dict get $units clk]]
set total 0
foreach unit $clk_units {
  incr total [llength [lindex $unit 3]]
}
set chain 0
set filled 0
foreach unit $clk_units {
  dict lappend members $chain $unit
  incr filled [llength [lindex $unit 3]]
  if {$chain < $clk_chains - 1 && $filled >= round(($chain + 1) * $total / double($clk_chains))} {
    incr chain
  }
}
dict set members $clk_chains [dict get $units cfg_clk]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s %-9s %s" chain clock flops inverted "first / last"]

dict for {chain chain_units} $members {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "Scan stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }

  # Order from the scan input pin. A synchronizer that comes out first or
  # last moves one place inward.
  set ordered [scan_nearest_order $chain_units {*}[scan_pin_center $scan_in] $gate_penalty]
  foreach end {0 end} inward {1 end-1} {
    if {[llength $ordered] > 2 && [llength [lindex $ordered $end 3]] > 1} {
      set held [lindex $ordered $end]
      lset ordered $end [lindex $ordered $inward]
      lset ordered $inward $held
    }
  }
  set chain_flops {}
  foreach unit $ordered {
    lappend chain_flops {*}[lindex $unit 3]
  }

  # Scan input through a port buffer to the first SI
  set input_net [$scan_in getNet]
  set buffer [scan_port_buffer "scan_in_buffer_$chain" $port_buffer $scan_in]
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block "scan_chain${chain}_in"]
  [$buffer findITerm Y] connect $net

  # Each QN feeds the next SI
  set index 0
  foreach flop $chain_flops {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $net
    }
    incr index
  }

  # The RTL ties scan_out low until the chains exist.
  set output_net [$scan_out getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]] || [llength [$output_net getITerms]] != 1} {
      error "Scan stitch: scan_out\[$chain\] is driven by [$tie getName], not by a lone tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [scan_port_buffer "scan_out_buffer_$chain" $port_buffer $scan_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net

  set clock [expr {$chain < $clk_chains ? "clk" : "cfg_clk"}]
  set inverted [expr {[llength $chain_flops] % 2 ? "yes" : "no"}]
  puts $report [format "%-6d %-8s %6d %-9s %s / %s" $chain $clock [llength $chain_flops] $inverted \
    [[lindex $chain_flops 0] getName] [[lindex $chain_flops end] getName]]
  puts [format "Scan stitch: chain %d on %s, %d flip-flops" $chain $clock [llength $chain_flops]]
}

# Every SDFH has QN only, so each stage inverts the shifted data. A chain of
# odd length returns scan_in inverted on scan_out.
puts $report "\nEach flip-flop inverts: scan_out\[k\] is scan_in\[k\] delayed by the chain length, inverted where that length is odd."
close $report

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_enable.tcl]

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
