# ----------------------------------------------------------------------------
# views.tcl  Liberty and LEF views of the routed block, one corner a session
# ----------------------------------------------------------------------------
# Run once for each corner with CORNERS set to that corner alone: with both
# corners loaded in one session, the fast view took the slow corner's
# clock-to-output. The views are timed from the final constraints without
# their driving cells, since the timing model would count the clock port's
# driver into every arc; the top gives its own drivers.

source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "views.tcl needs one corner in CORNERS, got '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

set source [open $::env(RESULTS_DIR)/6_final.sdc]
set text   [read $source]
close $source
set kept    {}
set dropped 0
foreach line [split $text "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {!$dropped} {
  error "6_final.sdc sets no driving cell; the constraints differ from what views.tcl expects"
}
set views_sdc $::env(RESULTS_DIR)/psf_views.sdc
set target [open $views_sdc w]
puts $target [join $kept "\n"]
close $target

load_design 6_final.odb psf_views.sdc

# The views are of the functional mode, which holds scan_en low. The flow's
# constraints leave it free.
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name psf_$corner -cell_name psf $::env(RESULTS_DIR)/psf_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/psf.lef
puts "Views: psf_$corner.lib and psf.lef from 6_final.odb, $dropped driving cells left out"
