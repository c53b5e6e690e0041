# ----------------------------------------------------------------------------
# stage_slack.tcl  Setup slack of every register endpoint
# ----------------------------------------------------------------------------
# Usage: ODB=... SDC=... [SPEF=...] [PROPAGATED=1] REPORT=...
#        openroad -no_init -no_splash -exit scripts/stage_slack.tcl

foreach name {ODB SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL stage-balance: $name is not set"
    exit 1
  }
}
set spef       [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED) eq "1"}]
foreach path [concat $::env(ODB) $::env(SDC) $spef] {
  if {![file exists $path]} {
    puts "FAIL stage-balance: $path does not exist"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libs {}
foreach flavour {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]]]
    if {![llength $found]} {
      puts "FAIL stage-balance: no SS Liberty file for $family $flavour"
      exit 1
    }
    lappend libs [lindex $found end]
  }
}

# The port drivers of the SDC are RVT buffers.
lappend libs {*}[glob [file join $lib_dir asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]]
lappend libs [file join $lib_dir fakeram_256x64.lib]
foreach lib $libs {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

read_db $::env(ODB)

if {$spef ne ""} {
  read_spef $spef
} else {
  source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
  estimate_parasitics -placement
}

if {$propagated} {
  set clock_tree_built 1
}
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Register endpoints
# ----------------------------------------------------------------------------

# Every D pin with its setup slack in ps. The stage groups are formed by
# scripts/stage_balance.py, which knows the RTL names of the flip-flops.
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set out [open $::env(REPORT) w]
puts $out "# endpoint instance setup_slack_ps"
foreach pin [all_registers -data_pins] {
  if {![regexp {^(.*)/D$} [get_full_name $pin] -> instance]} continue
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e9} {
    puts $out [format "endpoint %s %.2f" $instance [expr {$slack * $to_ps}]]
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    puts $out "endpoint $instance constant"
  } else {
    puts $out "endpoint $instance unconstrained"
  }
}
puts $out "end"
close $out
