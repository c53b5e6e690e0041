# ----------------------------------------------------------------------------
# floorplan.tcl  SRAM row, channels and pin plan
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# SRAM banks in index order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {u_bank(\d+)} [$inst getName] -> index]} {
      error "[$inst getName] is a macro outside the position store"
    }
    lappend banks [list $index $inst]
  }
}
set banks [lmap bank [lsort -integer -index 0 $banks] {lindex $bank 1}]
if {[llength $banks] != 8} {
  error "expected 8 SRAM banks, found [llength $banks]"
}
set master       [[lindex $banks 0] getMaster]
set sram_width   [expr {[$master getWidth] / double($dbu)}]
set sram_height  [expr {[$master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# North band
# ----------------------------------------------------------------------------

# Four pairs in one row along the north edge. The left bank of each pair is
# mirrored, so the pins of both face the channel between them. Backs of
# neighboring pairs stand two halos apart, which leaves no row between them.
# The rest of the width is divided equally between the four channels and the two
# ends, which hold the pass-through registers.
set halo        $::env(MACRO_ROWS_HALO_X)
set back_gap    [expr {2 * $halo}]
set channel     [expr {($core_x1 - $core_x0 - 8 * $sram_width - 3 * $back_gap) / 6.0}]
if {$channel < 4.0} {
  error [format "channels of %.2f um are too narrow for the bank logic" $channel]
}

# Origins on the site grid in x. In y, a multiple of 2.16 um from the die
# origin puts the bottom on a row boundary and the metal 4 pins on tracks.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set y_step     2.16
set y [expr {floor(($core_y1 - $sram_height) / $y_step) * $y_step}]

set pair_pitch [expr {2 * $sram_width + $channel + $back_gap}]
foreach {left right} $banks pair {0 1 2 3} {
  set x_left  [expr {$core_x0 + $channel + $pair_pitch * $pair}]
  set x_right [expr {$x_left + $sram_width + $channel}]
  set x_left  [expr {$core_x0 + round(($x_left - $core_x0) / $site_width) * $site_width}]
  set x_right [expr {$core_x0 + round(($x_right - $core_x0) / $site_width) * $site_width}]
  place_macro -macro_name [$left getName]  -location [list $x_left $y]  -orientation MY -exact
  place_macro -macro_name [$right getName] -location [list $x_right $y] -orientation R0 -exact
}

puts [format "SRAM row: y %.3f um, channels and ends %.2f um" $y $channel]

# ----------------------------------------------------------------------------
# Pins and fences
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] regions.tcl]
