# ----------------------------------------------------------------------------
# check.tcl  Routing check of the whole block after an ECO round
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSF_ECO_ROUTE_IN) 5_0_eco_start.sdc

set block [ord::get_db_block]
set round $::env(PSF_ECO_ROUND)
set start [clock seconds]
set log   [open $::env(REPORTS_DIR)/5_0_eco_edit.rpt a]

proc note {line} {
  global log round
  puts "ECO check: round $round: $line"
  puts $log "check $round: $line"
  flush $log
}

# Markers of a router report: a key of type, layer, box and nets for each,
# with its nets
proc markers {report} {
  set found [dict create]
  set source [open $report]
  set type ""
  set nets {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lsort [lmap word $sources {expr {[regexp {^net:(.+)$} $word -> name] ? $name : [continue]}}]]
    } elseif {[regexp {^\s*bbox = (.*)$} $line -> box]} {
      dict set found [list $type $box $nets] $nets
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
# the held nets. The 1.0 block has markers of its own in this check (550 in
# run 015, where sign-off found none), so only markers that the 1.0 block
# lacks count.
set report $::env(REPORTS_DIR)/5_0_eco_check_$round.rpt
drt::check_drc -output_file $report
set baseline [markers $::env(REPORTS_DIR)/5_0_eco_start_check.rpt]
set added {}
set count 0
dict for {key nets} [markers $report] {
  if {[dict exists $baseline $key]} continue
  incr count
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend added $name
    }
  }
}
set added [lsort -unique $added]

set names [open $::env(RESULTS_DIR)/5_0_eco_nets.txt]
set routed [split [string trim [read $names]] "\n"]
close $names
set more [lmap name $added {expr {[lsearch -exact $routed $name] < 0 ? $name : [continue]}}]
set names [open $::env(RESULTS_DIR)/5_0_eco_nets.txt a]
foreach name $more {
  puts $names $name
  puts $log "reroute $name (check of round $round)"
}
close $names
note "$count markers that the 1.0 block lacks, [llength $more] more nets named by them"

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
