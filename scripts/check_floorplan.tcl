# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan facts of a placed database
# ----------------------------------------------------------------------------
# Usage: ODB=... DUMP=... openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

foreach name {ODB DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL floorplan: $name is not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "FAIL floorplan: $::env(ODB) does not exist"
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL floorplan: $::env(ODB) holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(DUMP) w]

proc um {value} {
  global dbu
  format %.4f [expr {$value / double($dbu)}]
}

proc box {rect} {
  list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

proc emit {args} {
  global out
  puts $out [join $args \t]
}

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

emit die {*}[box [$block getDieArea]]
emit core {*}[box [$block getCoreArea]]
foreach row [$block getRows] {
  emit row {*}[box [$row getBBox]]
}

foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    emit master [$master getName] [um [$master getWidth]] [um [$master getHeight]] [$master getType]
  }
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    # Union of the signal pins, to tell which edge they lie on
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$iterm getBBox]
      if {![llength $pins]} {
        set pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      } else {
        lassign $pins x0 y0 x1 y1
        set pins [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
                       [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
      }
    }
    set halo [$inst getHalo]
    set halo_box [expr {$halo eq "NULL" ? "none" : [join [box $halo] ,]}]
    emit macro [$inst getName] [$master getName] {*}[box [$inst getBBox]] [$inst getOrient] \
      [$inst getPlacementStatus] [join [lmap value $pins {um $value}] ,] $halo_box
    continue
  }
  emit inst [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] \
    [expr {[$master isSequential] ? 1 : 0}] {*}[box [$inst getBBox]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      emit pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$shape getTechLayer] getName] {*}[box $shape]
      incr count
    }
  }
  if {$count == 0} {
    emit pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] none
  }
}

# ----------------------------------------------------------------------------
# Clock domains and scan chains
# ----------------------------------------------------------------------------

# The cell output that drives a net, or the port that feeds it
proc source_of {net} {
  if {$net eq "NULL"} { return [list none] }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  return [list none]
}

proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|CKBUF)} $name]} { return buffer }
  if {[regexp {^(INV|CKINV)} $name]} { return inverter }
  if {[regexp {^ICG} $name]} { return gate }
  if {[regexp {^SDF} $name]} { return scan }
  return other
}

# Clock root of a clock pin: through buffers, inverters and clock gates
array set root_of_net {}
proc clock_root {net} {
  global root_of_net
  set start $net
  set trail {}
  while {1} {
    if {[info exists root_of_net($net)]} { set root $root_of_net($net); break }
    lappend trail $net
    lassign [source_of $net] kind what pin
    if {$kind eq "port"} { set root $what; break }
    if {$kind ne "cell"} { set root none; break }
    switch [cell_kind $what] {
      buffer - inverter { set next [[lindex [lmap iterm [$what getITerms] {
                              if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet] }
      gate { set next [[$what findITerm CLK] getNet] }
      default { set root "[[$what getMaster] getName]:[$what getName]"; break }
    }
    if {[llength $trail] > 64} { set root loop; break }
    set net $next
  }
  foreach visited $trail { set root_of_net($visited) $root }
  return $root
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [cell_kind $inst] eq "gate"} continue
  set clock [$inst findITerm CLK]
  set root [expr {$clock eq "NULL" ? "none" : [clock_root [$clock getNet]]}]
  # Data source through buffers, to tell a synchronizer's first stage
  set data [$inst findITerm D]
  set from none
  set net [expr {$data eq "NULL" ? "NULL" : [$data getNet]}]
  for {set step 0} {$step < 64} {incr step} {
    lassign [source_of $net] kind what pin
    if {$kind eq "port"} { set from "port:$what"; break }
    if {$kind ne "cell"} break
    if {[cell_kind $what] ni {buffer inverter}} { set from "cell:[$what getName]"; break }
    set net [[lindex [lmap iterm [$what getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
  }
  emit flop [$inst getName] [$master getName] $root $from
}

# Trace each scan output back to its scan input
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set flops {}
  set inverted 0
  set end "none"
  array unset visited
  while {1} {
    lassign [source_of $net] kind what pin
    if {$kind eq "port"} { set end "port:$what"; break }
    if {$kind ne "cell"} { set end "open"; break }
    if {[info exists visited($what)]} { set end "loop:[$what getName]"; break }
    set visited($what) 1
    set role [cell_kind $what]
    if {$role eq "scan"} {
      lappend flops [$what getName]
      set net [[$what findITerm SI] getNet]
      if {$pin eq "QN"} { incr inverted }
    } elseif {$role in {buffer inverter}} {
      if {$role eq "inverter"} { incr inverted }
      set net [[lindex [lmap iterm [$what getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
    } else {
      set end "cell:[[$what getMaster] getName]:[$what getName]"
      break
    }
  }
  emit chain $index $end [expr {$inverted % 2}] {*}[lreverse $flops]
}

emit end
close $out
