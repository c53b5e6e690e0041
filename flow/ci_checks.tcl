# ----------------------------------------------------------------------------
# ci_checks.tcl  Constraint, macro and supply checks after placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PSF_CHECKED_ODB)

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read one mode's SDC. Any timer warning while reading it fails, such as a
# name that matches nothing (STA-0366, STA-0349).
proc read_constraints {sdc} {
  set found {}
  utl::teeStringBegin
  set status [catch {read_sdc $sdc} message]
  set output [utl::teeStringEnd]
  if {$status} {
    lappend found "[file tail $sdc] does not read: $message"
  }
  foreach line [split $output "\n"] {
    if {[regexp {(WARNING|ERROR) STA-\d+} $line]} {
      lappend found "[file tail $sdc]: $line"
    }
  }
  return $found
}

# The functional mode comes first. check_setup prints nothing for a clean
# design, so anything it prints fails, an unconstrained endpoint among them.
source $::env(PLATFORM_DIR)/setRC.tcl
lappend failures {*}[read_constraints [lindex $::env(PSF_MODE_SDC_FILES) 0]]
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set output [string trim [utl::teeStringEnd]]
if {$output ne ""} {
  lappend failures "check_setup is not clean:\n$output"
}

# The other modes are read on top for their names only. With scan_en held
# high every clock gate blocks the clock in the timer, so their registers
# would read as unclocked here.
foreach sdc [lrange $::env(PSF_MODE_SDC_FILES) 1 end] {
  lappend failures {*}[read_constraints $sdc]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set tracks {}
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
  dict set tracks $y 1
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  lappend failures "no macro found"
}

# Fixed, inside the core, on the site and row grid, pins on metal 4 tracks
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend failures "$name is off the site and row grid"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {![dict exists $tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend failures "$name has $off_track pins off the metal 4 tracks"
  }
}

# No two macros overlap
foreach inst $macros {
  set box [$inst getBBox]
  foreach other [lrange $macros [expr {[lsearch $macros $inst] + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin is on a net of its own kind. Cells that placement added
# join their supplies only at the final global_connect, so the grid's own
# connection rules are applied first, and a pin that they miss fails.
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}

# Each supply net is one connected grid that reaches its block pins and the
# supply pins of every fixed instance, the SRAMs among them. Placed cells are
# not yet on rows, so they are left out.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  utl::teeStringBegin
  set status [catch {check_power_grid -net [$net getName] -floorplanning} message]
  set output [utl::teeStringEnd]
  if {$status} {
    lappend failures "check_power_grid on [$net getName]: $message"
  }
  foreach line [split $output "\n"] {
    if {[regexp {(WARNING|ERROR) PSM-\d+} $line]} {
      lappend failures "check_power_grid on [$net getName]: $line"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "CI checks failed on $::env(PSF_CHECKED_ODB):"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "CI checks passed on $::env(PSF_CHECKED_ODB): constraints, [llength $macros] macros, supplies"
