# ----------------------------------------------------------------------------
# eco.tcl  IMPORT_COUNT change on the routed 1.0 database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_0_eco_start.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set start [clock seconds]
set log   [open $::env(REPORTS_DIR)/5_0_eco_edit.rpt w]
puts $log "# 5_0_eco_edit.rpt  Edits of eco/eco.tcl to the 1.0 routed database"

proc note {line} {
  global log
  puts "ECO edit: $line"
  puts $log $line
  flush $log
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Pins of every signal net, to find the nets whose pins change
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
                [lmap bterm [$net getBTerms] { $bterm getName }]]
}

# Netlist names as the database keeps them, with escaped brackets
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# ----------------------------------------------------------------------------
# Cone list
# ----------------------------------------------------------------------------

# Instance, pin, and the kind and name of the net to connect
proc cone_entry {words} {
  lassign $words - inst pin kind ref
  if {$kind eq "pin"} {
    set ref [db_name $ref]
  }
  list [db_name $inst] $pin $kind $ref
}

set registers {}
set gates     {}
set connects  {}
set reconnects {}
set source [open $::env(PSF_ECO_CONES)]
foreach line [split [read $source] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  set words [split $line " "]
  switch -- [lindex $words 0] {
    endpoint  { }
    register  { lappend registers [list [db_name [lindex $words 1]] [lindex $words 2]] }
    gate      { lappend gates [list [db_name [lindex $words 1]] [lindex $words 2]] }
    connect   { lappend connects [cone_entry $words] }
    reconnect { lappend reconnects [cone_entry $words] }
    default   { error "ECO: cannot read the cone list line '$line'" }
  }
}
close $source
note "cone list: [llength $registers] new registers, [llength $gates] gates, [llength $reconnects] changed register inputs"

set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Fillers, routing check and global routing state
# ----------------------------------------------------------------------------

remove_fillers

# Markers of the router's check on the 1.0 block, which eco/check.tcl
# compares each routing round with
drt::check_drc -output_file $::env(REPORTS_DIR)/5_0_eco_start_check.rpt

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# The registers take the scan twin of their synthesized cell, as the flow's
# scan swap does, so they join a chain below.
set new_cells {}
set is_new    [dict create]
foreach entry $registers {
  lassign $entry name master
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "ECO: register $name is a $master, which has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $twin $name]
  lappend new_cells $inst
  dict set is_new $name 1
  note "add $name [$twin getName]"
}
foreach entry $gates {
  lassign $entry name master
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no master $master for $name"
  }
  lappend new_cells [odb::dbInst_create $block $cell $name]
  dict set is_new $name 1
  note "add $name $master"
}

# A reference of the cone list as a net of the database. An input port is
# taken behind its port buffer, where the flow put one.
proc cone_net {kind name} {
  global block
  switch -- $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set slash [string last / $name]
      set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: the cone list names $name, which the database lacks"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
    default {
      error "ECO: the cone list has a $kind input, which this script does not connect"
    }
  }
}

foreach entry $connects {
  lassign $entry name pin kind ref
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm connect [cone_net $kind $ref]
}

# Changed register inputs move to their new cones. The old cone is swept
# below.
set orphans {}
foreach entry $reconnects {
  lassign $entry name pin kind ref
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [cone_net $kind $ref]
  lappend orphans $old
  note "reconnect $name/$pin from [$old getName] to [[$iterm getNet] getName]"
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

set removed 0
while {[llength $orphans]} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[$block findNet [$net getName]] eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend orphans $input
    }
  }
  note "remove [$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
note "$removed dead gates removed"

# ----------------------------------------------------------------------------
# Initial positions
# ----------------------------------------------------------------------------

# Each new cell goes to the mean position of the placed cells and pins on
# its nets, new cells included, over a few rounds.
set placed [dict create]
foreach inst $new_cells {
  dict set placed [$inst getName] {}
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        if {$neighbor eq $inst} continue
        if {[dict exists $placed [$neighbor getName]]} {
          set point [dict get $placed [$neighbor getName]]
          if {[llength $point]} {
            lappend points $point
          }
        } else {
          lappend points [center $neighbor]
        }
      }
    }
    if {[llength $points]} {
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set placed [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
foreach inst $new_cells {
  set point [dict get $placed [$inst getName]]
  if {![llength $point]} {
    error "ECO: [$inst getName] has no placed neighbor"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock, scan enable and chain of the new registers
# ----------------------------------------------------------------------------

# A buffer on clk's tree that no clock gate precedes
proc ungated {inst} {
  global block
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    if {[llength [$input getBTerms]]} {
      return [expr {[[lindex [$input getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Leaf buffers: clock buffers that drive register clock pins
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks && [string match BUF* [[$driver getMaster] getName]] && [ungated $driver]} {
    lappend leaves [list $driver $net]
  }
}
note "[llength $leaves] ungated leaf buffers of clk"

# Scan flip-flops of the clk chains whose output feeds one next SI
set stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $is_new [$inst getName]]} continue
  set output [[$inst findITerm QN] getNet]
  if {[[$inst findITerm CLK] getNet] eq "NULL" || $output eq "NULL"} continue
  set next {}
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  if {[llength $next] == 1} {
    lappend stages [list $inst [lindex $next 0]]
  }
}

set mean_x 0
set mean_y 0
set new_registers {}
foreach entry $registers {
  set inst [$block findInst [lindex $entry 0]]
  lappend new_registers $inst
  incr mean_x [lindex [center $inst] 0]
  incr mean_y [lindex [center $inst] 1]
}
set middle [list [expr {$mean_x / [llength $new_registers]}] [expr {$mean_y / [llength $new_registers]}]]
note [format "new registers centered at (%.1f, %.1f) um" [expr {[lindex $middle 0] / 1000.0}] [expr {[lindex $middle 1] / 1000.0}]]

# A leaf takes at most four new sinks, so that no leaf's own registers see
# a much later clock.
set taken [dict create]
foreach inst $new_registers {
  set best ""
  foreach leaf $leaves {
    set name [[lindex $leaf 1] getName]
    if {[dict exists $taken $name] && [dict get $taken $name] >= 4} continue
    set gap [distance [center [lindex $leaf 0]] [center $inst]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap {*}$leaf]
    }
  }
  lassign $best gap buffer net
  dict incr taken [$net getName]
  [$inst findITerm CLK] connect $net
  note "clock [$inst getName] from [$buffer getName] ([$net getName], [format %.1f [expr {$gap / 1000.0}]] um)"
}

# Chain: after the nearest stage whose clock root is clk, then in nearest
# order
set best ""
foreach stage $stages {
  lassign $stage inst next
  set clock_driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set clock_driver [$iterm getInst]
    }
  }
  if {$clock_driver eq ""} continue
  set gap [distance [center $inst] $middle]
  if {$best ne "" && $gap >= [lindex $best 0]} continue
  set root $clock_driver
  set on_clk 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set input ""
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "ENA" && [[$iterm getMTerm] getName] ne "SE"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} break
    if {[llength [$input getBTerms]]} {
      set on_clk [expr {[[lindex [$input getBTerms] 0] getName] eq "clk"}]
      break
    }
    set upstream ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream [$iterm getInst]
      }
    }
    if {$upstream eq ""} break
    set root $upstream
  }
  if {$on_clk} {
    set best [list $gap $inst $next]
  }
}
lassign $best gap previous next
set enable [[$previous findITerm SE] getNet]
set link   [[$previous findITerm QN] getNet]
$next disconnect
set order {}
set remaining $new_registers
set here [center $previous]
while {[llength $remaining]} {
  set nearest 0
  for {set index 1} {$index < [llength $remaining]} {incr index} {
    if {[distance [center [lindex $remaining $index]] $here] < [distance [center [lindex $remaining $nearest]] $here]} {
      set nearest $index
    }
  }
  set inst [lindex $remaining $nearest]
  set remaining [lreplace $remaining $nearest $nearest]
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect $enable
  set link [[$inst findITerm QN] getNet]
  set here [center $inst]
  lappend order [$inst getName]
}
$next connect $link
note "chain: [llength $order] registers after [$previous getName], before [[$next getInst] getName]"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every unchanged cell is locked, so only the new cells move.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
check_placement
global_connect

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} continue
  if {[lrange [dict get $insts_before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
note "$moved unchanged cells moved"
if {$moved} {
  error "ECO: legalization moved $moved cells that were locked"
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# eco/route.tcl routes the nets whose pins changed, listed in
# 5_0_eco_nets.txt, on the guides of the incremental global route. That
# file gathers every net that the rounds route.

set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach name [lsort [dict keys $touched]] {
  puts $log "reroute $name"
}

note "[dict size $touched] nets changed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_edit.rpt
if {[file exists $::env(REPORTS_DIR)/congestion_eco_edit.rpt] && [file size $::env(REPORTS_DIR)/congestion_eco_edit.rpt] > 0} {
  error "ECO: global route overflows, see $::env(REPORTS_DIR)/congestion_eco_edit.rpt"
}

set names [open $::env(RESULTS_DIR)/5_0_eco_nets.txt w]
puts $names [join [lsort [dict keys $touched]] "\n"]
close $names

# The first routing round takes every changed net. Later rounds take the
# nets that eco/check.tcl names (5_0_eco_round_nets.txt), and keep-outs
# that it adds start empty.
file copy -force $::env(RESULTS_DIR)/5_0_eco_nets.txt $::env(RESULTS_DIR)/5_0_eco_round_nets.txt
close [open $::env(RESULTS_DIR)/5_0_eco_keepouts.txt w]

note [format "run time %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $log
orfs_write_db $::env(RESULTS_DIR)/5_0_eco_edited.odb
