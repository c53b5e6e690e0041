# ----------------------------------------------------------------------------
# extract.tcl  Extraction of the routed block in a second process
# ----------------------------------------------------------------------------

# extract_parasitics drops the router's patches from the database it runs
# on, and a database written after it loses wires in the GDS (run 005: 7 M2
# shapes missing). The block is therefore written to a scratch database,
# extracted by a second OpenROAD process, and only the SPEF is read here, at
# every corner.
proc extract_block {stem} {
  write_db $stem.odb
  set script [open $stem.extract.tcl w]
  puts $script [join [list \
    [list read_db $stem.odb] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
    [list write_spef $stem.spef]] "\n"]
  close $script

  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  exec openroad -exit -no_init -no_splash -threads $threads $stem.extract.tcl >@ stdout 2>@ stderr
  file delete $stem.odb

  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stem.spef
  }
}
