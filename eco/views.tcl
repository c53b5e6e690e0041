# ----------------------------------------------------------------------------
# views.tcl  Release 1.1 views, late and early Liberty per corner
# ----------------------------------------------------------------------------
# Run once for each corner with CORNERS set to that corner alone, as
# flow/views.tcl. The late library psf_<corner>.lib serves setup and the
# early library psf_<corner>_min.lib serves hold (read_liberty -max and -min).

source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "eco/views.tcl needs one corner in CORNERS, got '$::env(CORNERS)'"
}
set corner  $::env(CORNERS)
set results $::env(RESULTS_DIR)
set objects $::env(OBJECTS_DIR)
set eco_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driving cells are left out, as in release 1.0, so that every arc starts
# at an ideal edge on the macro's pin.
set source [open $results/6_final.sdc]
set text   [read $source]
close $source
set kept    {}
set dropped 0
set port_loads {}
foreach line [split $text "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
    dict set port_loads $port $load
  }
  lappend kept $line
}
if {!$dropped} {
  error "6_final.sdc sets no driving cell; the constraints differ from what eco/views.tcl expects"
}
set views_sdc $results/psf_views.sdc
set target [open $views_sdc w]
puts $target [join $kept "\n"]
close $target

load_design 6_final.odb psf_views.sdc

set_case_analysis 0 [get_ports scan_en]
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model is written before anything is timed. Written after the outputs
# had been timed, it came out with 10 fF more on its input pins and arcs up to
# 13 ps later.
set model $objects/psf_${corner}_model.lib
write_timing_model -scene $corner -library_name psf_$corner -cell_name psf $model

# ----------------------------------------------------------------------------
# Output arrivals
# ----------------------------------------------------------------------------

# Loads of the model's output tables, with the constraints' own output loads
set source [open $model]
set text   [read $source]
close $source
if {![regexp {lu_table_template\(\w+\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $text -> index]} {
  error "$model has no output load template"
}
set loads [lmap value [split $index ","] {expr {double([string trim $value])}}]
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $port_loads $name]} {
    error "6_final.sdc sets no load on the output $name"
  }
  lappend loads [expr {double([dict get $port_loads $name])}]
}
set loads [lsort -real -unique $loads]

# A load set after the block has been timed leaves the port nets with stale
# or missing parasitics, so the SPEF is read again after every load. The
# arrivals then equal those of a fresh session.
set arrivals $objects/psf_${corner}_arrivals.txt
set listing [open $arrivals w]
foreach load $loads {
  set_load -pin_load $load [all_outputs]
  read_spef $results/6_final.spef
  foreach port [all_outputs] {
    foreach delay {min max} {
      foreach edge {rise fall} {
        set path [find_timing_paths -path_delay $delay -${edge}_to $port]
        if {$path eq ""} {
          error "no $delay path reaches [get_full_name $port] ($edge)"
        }
        set point [lindex [get_property $path points] end]
        set slew  [get_property [get_property $point pin] slew_${delay}_$edge]
        puts $listing [format "%s %s %s %s %s %s" $load [get_full_name $port] $delay $edge \
                         [get_property $point arrival] $slew]
      }
    }
  }
}
close $listing

# ----------------------------------------------------------------------------
# Libraries and abstract
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set die    [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
exec python3 $eco_dir/early_arcs.py \
  --model    $model \
  --arrivals $arrivals \
  --width    [expr {double([$die dx]) / $micron}] \
  --height   [expr {double([$die dy]) / $micron}] \
  --late     $results/psf_$corner.lib \
  --early    $results/psf_${corner}_min.lib >@ stdout 2>@ stderr

write_abstract_lef -bloat_occupied_layers $results/psf.lef
puts "Views: psf_$corner.lib, psf_${corner}_min.lib and psf.lef from 6_final.odb, $dropped driving cells left out"
