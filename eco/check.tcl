# ----------------------------------------------------------------------------
# check.tcl  Routing check of the whole block after an ECO round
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
  puts "ECO check: round $round: $line"
  puts $log "check $round: $line"
  flush $log
}

# Markers of a router report: a key of type, box and nets for each, with
# its nets and its layer and box in database units
proc markers {report} {
  global dbu
  set found [dict create]
  set source [open $report]
  set type ""
  set nets {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # Words split on blanks, not read as a Tcl list, which would drop the
      # backslashes of escaped brackets in names
      set nets [lsort [lmap word [regexp -all -inline {\S+} $sources] {expr {[regexp {^net:(.+)$} $word -> name] ? $name : [continue]}}]]
    } elseif {[regexp {^\s*bbox = (.*)$} $line -> box]} {
      if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $box -> x0 y0 x1 y1 layer]} {
        error "ECO: unread marker box in $report: $box"
      }
      set edges [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      dict set found [list $type $box $nets] [list $nets $layer {*}$edges]
    }
  }
  close $source
  return $found
}

# ----------------------------------------------------------------------------
# Check against the 1.0 markers
# ----------------------------------------------------------------------------

# The router judges every rule between regular nets, which every net is in
# this session, while during a round it cannot judge all of them against
# the held nets: in run 015 it missed corner spacing, end-of-line rules and
# shorts against them. The 1.0 block has markers of its own in this check
# (550 in run 015, where sign-off found none), so only markers that the 1.0
# block lacks count.
#
# A marker above M2 that names a net of the rounds keeps the next rounds'
# routing out of its box (5_0_eco_keepouts.txt, an obstruction on its layer
# while the router runs): the held net stays where it is and the routed net
# finds another way, since rerouting the held net as well only moved the
# fault to the next held net (155, 85 and 67 new markers in three rounds of
# run 015). On M2, where the router reaches the cells' pins, keep-outs left
# it 80 and then 150 violations against them (run 016), so there, and for
# a marker of held nets alone, such as a 1.0 wire over a new cell, the held
# nets join the next round as well.
#
# The next round routes only the nets that the markers name, and every net
# routed clean keeps its wires: with every net of the rounds routed afresh
# each time, as many new markers came back in new places (155 and 80 in
# run 016).
#
# A round changes wires only inside the regions of its nets (the box of
# their guides and 10 um around it, which eco/route.tcl checks), so the
# check covers the box of those regions and 2 um more. On run 016's block,
# such a check of 50 by 40 um took 0.3 minutes and found every marker of
# the whole-block check that lay inside it and 2 um from its edge, and no
# other; the whole block took 3.5 minutes. (The 34 GB that a check session
# reaches are those of pin_access below, not of the check.)
set names [open $::env(RESULTS_DIR)/5_0_eco_round_nets.txt]
set box {}
foreach name [split [string trim [read $names]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name of 5_0_eco_round_nets.txt is not in the database"
  }
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    set edges [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {![llength $box]} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
}
close $names
if {![llength $box]} {
  error "ECO: the nets of round $round have no guides"
}
set margin [expr {12 * $dbu}]
set die [$block getDieArea]
lassign $box x0 y0 x1 y1
set box [list [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
              [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
note [format "check of (%.1f, %.1f) to (%.1f, %.1f) um" {*}[lmap edge $box {expr {double($edge) / $dbu}}]]

set report $::env(REPORTS_DIR)/5_0_eco_check_$round.rpt
drt::check_drc -box $box -output_file $report
set baseline [markers $::env(REPORTS_DIR)/5_0_eco_start_check.rpt]

# Nets routed in any round so far
set names [open $::env(RESULTS_DIR)/5_0_eco_nets.txt]
set routed [dict create]
foreach name [split [string trim [read $names]] "\n"] {
  dict set routed $name 1
}
close $names

# Nets of the next round: those of the router's own markers, and those
# that the new markers name
set next [dict create]
set names [open $::env(RESULTS_DIR)/5_0_eco_next_nets.txt]
foreach name [split [string trim [read $names]] "\n"] {
  if {$name ne ""} {
    dict set next $name 1
  }
}
close $names

set keepouts {}
set count 0
dict for {key entry} [markers $report] {
  if {[dict exists $baseline $key]} continue
  incr count
  lassign $entry nets layer x0 y0 x1 y1
  set ours {}
  set theirs {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: net $name of a marker in $report is not in the database"
    }
    if {[$net isSpecial]} continue
    if {[dict exists $routed $name]} {
      lappend ours $name
    } else {
      lappend theirs $name
    }
  }
  if {[llength $ours] && $layer ni {M1 M2}} {
    lappend keepouts [list $layer [expr {$x0 - 2}] [expr {$y0 - 2}] [expr {$x1 + 2}] [expr {$y1 + 2}] [lindex $key 0] $ours]
    set theirs {}
  }
  foreach name [concat $ours $theirs] {
    dict set next $name 1
  }
}

set names [open $::env(RESULTS_DIR)/5_0_eco_nets.txt a]
set more 0
foreach name [dict keys $next] {
  if {[dict exists $routed $name]} continue
  puts $names $name
  puts $log "reroute $name (check of round $round)"
  incr more
}
close $names
set names [open $::env(RESULTS_DIR)/5_0_eco_round_nets.txt w]
puts $names [join [lsort [dict keys $next]] "\n"]
close $names
set file [open $::env(RESULTS_DIR)/5_0_eco_keepouts.txt a]
foreach keepout $keepouts {
  puts $file [lrange $keepout 0 4]
  puts $log "keep-out [lrange $keepout 0 4] ([lindex $keepout 5] of [join [lindex $keepout 6] {, }], check of round $round)"
}
close $file
note "$count markers that the 1.0 block lacks, [llength $keepouts] keep-outs, [dict size $next] nets for the next round, $more of them not routed before"

# ----------------------------------------------------------------------------
# Pin access for the next round
# ----------------------------------------------------------------------------

# The router drops the preferred access points of pins that it finds without
# a net, which a held net's pins are while it routes, and a held net routed
# in the next round needs them (DRT-0218). Run in a round's own session,
# pin_access left the router with every net of the block.
set status [open $::env(RESULTS_DIR)/5_0_eco_route.status]
set router [string trim [read $status]]
close $status
if {$count || $router} {
  pin_access
}

note [format "run time %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $log
orfs_write_db $::env(PSF_ECO_ROUTE_OUT)
set status [open $::env(RESULTS_DIR)/5_0_eco_check.status w]
puts $status $count
close $status
