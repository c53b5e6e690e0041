# ----------------------------------------------------------------------------
# handoff.tcl  Netlists and mode constraints of the routed block
# ----------------------------------------------------------------------------
# The constraints are written in a session for each mode and corner, since
# one mode's constraints would stay in force under the next.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {PSF_HANDOFF PSF_HANDOFF_STEP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
}
set handoff $::env(PSF_HANDOFF)
set step    $::env(PSF_HANDOFF_STEP)
if {$step ni {netlist sdc}} {
  error "handoff: unknown step $step"
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

if {[llength $::env(CORNERS)] != 1} {
  error "handoff: one corner in CORNERS, got '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

# The kit's clock gates put a condition on the falling arc from CLK to GCLK.
# With the gate held open, as scan_en does in shift mode, that condition
# disables the default arc, so no rising edge reaches the gated registers.
# The condition is removed in a copy, as sign-off does.
source_env_var_if_exists PLATFORM_TCL
file mkdir $::env(OBJECTS_DIR)/handoff
foreach file $::env([string toupper $corner]_LIB_FILES) {
  if {[file extension $file] eq ".lib"} {
    set source [open $file]
    set text   [read $source]
    close $source
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set file $::env(OBJECTS_DIR)/handoff/[file tail $file]
      set target [open $file w]
      puts -nonewline $target $text
      close $target
    }
  }
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

if {$step eq "netlist"} {
  set physical [find_physical_only_masters]
  write_verilog -remove_cells $physical $handoff/psf.v
  write_verilog -include_pwr_gnd $handoff/psf_physical.v

  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical} {
      dict incr counts [regsub {_ASAP7_75t_\w+$} $master {}]
    }
  }
  puts "Handoff: psf.v leaves out [join [lmap {master count} $counts {list $count $master}] {, }]"
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# Read as sign-off reads them: on the extracted layout after the clock tree,
# so that each port delay is written against the register nearest the mean
# clock arrival at this corner.
if {$step eq "sdc"} {
  set mode   $::env(PSF_HANDOFF_MODE)
  set source [lsearch -inline $::env(PSF_MODE_SDC_FILES) */psf_$mode.sdc]
  if {$source eq ""} {
    error "handoff: no constraints of mode $mode in PSF_MODE_SDC_FILES"
  }

  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  source $source

  set target $handoff/psf_${mode}_$corner.sdc
  write_sdc -no_timestamp $target.written
  set written [open $target.written]
  set text    [read $written]
  close $written
  file delete $target.written

  set out [open $target w]
  puts $out "# ----------------------------------------------------------------------------"
  puts $out "# [file tail $target]  Mode $mode of psf at the $corner corner"
  puts $out "# ----------------------------------------------------------------------------"
  puts $out "# Written by flow/handoff.tcl from [file tail $source] on 6_final.odb and"
  puts $out "# 6_final.spef. Times in ps, capacitances in fF."
  puts -nonewline $out $text
  close $out

  set referenced [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $text]]
  puts "Handoff: [file tail $target], port delays against [join $referenced {, }]"
}
