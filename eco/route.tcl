# ----------------------------------------------------------------------------
# route.tcl  One routing round of the ECO's changed nets
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSF_ECO_ROUTE_IN) 5_0_eco_start.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set round $::env(PSF_ECO_ROUND)
set start [clock seconds]
set log   [open $::env(REPORTS_DIR)/5_0_eco_edit.rpt a]

proc note {line} {
  global log round
  puts "ECO route: round $round: $line"
  puts $log "round $round: $line"
  flush $log
}

# ----------------------------------------------------------------------------
# Held-net routing of the 1.0 ECO stage
# ----------------------------------------------------------------------------

# Every unchanged net becomes a special net for the run, with its shapes
# near the changed nets as obstacles, so the router takes only the changed
# nets. A plain detailed route on this block ran over the whole die and
# passed 16 GB at a fifth of its first pass. The procedures are read from
# flow/eco.tcl without running its steps.
set script [open [file join [file dirname [info script]] .. flow eco.tcl]]
set command ""
foreach line [split [read $script] "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  if {[string match "proc eco_*" [string trimleft $command]]} {
    eval $command
  }
  set command ""
}
close $script
set ::eco_changes $log

# eco_release creates a held net's guides again without the flag that marks
# a guide at a pin, so the flags are kept by layer and box and set again.
proc guide_key {guide} {
  set box [$guide getBox]
  list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set guide_flags [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set flags [dict create]
  foreach guide [$net getGuides] {
    dict set flags [guide_key $guide] [list [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set guide_flags [$net getName] $flags
}

proc restore_guide_flags {held} {
  global guide_flags
  dict for {net entry} $held {
    set flags [dict get $guide_flags [$net getName]]
    foreach guide [$net getGuides] {
      set key [guide_key $guide]
      if {[dict exists $flags $key]} {
        lassign [dict get $flags $key] term jumper
        $guide setIsConnectedToTerm $term
        $guide setIsJumper $jumper
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Nets of this round
# ----------------------------------------------------------------------------

# The first round takes every changed net; each later round only the nets
# that the previous round's markers name (eco/check.tcl), so that nets
# routed clean keep their wires.
set touched [dict create]
set source [open $::env(RESULTS_DIR)/5_0_eco_round_nets.txt]
foreach name [split [string trim [read $source]] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name of 5_0_eco_round_nets.txt is not in the database"
  }
  dict set touched $name $net
}
close $source
if {![dict size $touched]} {
  error "ECO: round $round has no nets to route"
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The router cannot move the held nets' shapes, so a violation against one
# stays through all of its own iterations. It stops after 6, and the nets
# that its markers name, held ones among them, join the next round.
set regions [eco_regions [dict values $touched] [expr {10 * $dbu}]]
lassign [eco_hold $block $touched $regions] held obstacles
note "[dict size $touched] nets routed, [dict size $held] held, $obstacles of them as obstacles"

# Keep-outs from the checks of earlier rounds (eco/check.tcl), as
# obstructions while the router runs
set keepouts {}
set source [open $::env(RESULTS_DIR)/5_0_eco_keepouts.txt]
foreach line [split [string trim [read $source]] "\n"] {
  if {$line eq ""} continue
  lassign $line name x0 y0 x1 y1
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "ECO: keep-out on unknown layer $name"
  }
  lappend keepouts [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
}
close $source
note "[llength $keepouts] keep-outs"

set drc_report $::env(REPORTS_DIR)/5_0_eco_route_$round.rpt
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 6 -verbose 1} message]
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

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
restore_guide_flags $held
if {$failed} {
  error "ECO: detailed routing stopped: $message"
}
if {$outside} {
  error "ECO: $outside routed shapes lie outside the region of obstacles"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

# The nets of the router's own markers, which it could not clear against
# held ones, join the next round (5_0_eco_next_nets.txt, with the nets of
# the round's markers). eco/check.tcl then checks the box of the round's
# nets in a session of its own.
set markers {}
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach word [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $word -> name] || [dict exists $touched $name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: net $name of a marker in $drc_report is not in the database"
      }
      if {![$net isSpecial]} {
        lappend markers $name
      }
    }
  }
  close $report
}
set markers [lsort -unique $markers]
set violations [expr {[file exists $drc_report] ? [llength [regexp -all -inline -line {^violation type} [read [open $drc_report]]]] : 0}]
note "$violations routing violations, [llength $markers] more nets named by them"
set names [open $::env(RESULTS_DIR)/5_0_eco_next_nets.txt w]
foreach name $markers {
  puts $names $name
  puts $log "reroute $name (routing violation in round $round)"
}
close $names

note [format "run time %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $log
orfs_write_db $::env(PSF_ECO_ROUTE_OUT)
set status [open $::env(RESULTS_DIR)/5_0_eco_route.status w]
puts $status $violations
close $status
