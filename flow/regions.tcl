# ----------------------------------------------------------------------------
# regions.tcl  Pass-through register columns at the band ends
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# West end and bottom of the SRAM band, halos included. The floorplan
# leaves the same width at the east end.
set band_x0 [$core xMax]
set band_y0 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set band_x0 [expr {min($band_x0, [$box xMin] - $halo)}]
    set band_y0 [expr {min($band_y0, [$box yMin] - $halo)}]
  }
}

# Stage 1 sits beside the west pins and stage 2 beside the east pins, so the
# bus crosses the SRAM field once as a register-to-register path. The fences
# are exclusive, since the placer honors no other kind, and take 60% of each
# end. The strip left between fence and SRAM holds the port, clock and hold
# buffers of the columns, which join no group.
set site  [[lindex [$block getRows] 0] getSite]
set fence [expr {round(0.6 * ($band_x0 - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
set columns [list \
  stage1 [list [$core xMin]                 $band_y0 [expr {[$core xMin] + $fence}] [$core yMax]] \
  stage2 [list [expr {[$core xMax] - $fence}] $band_y0 [$core xMax]                 [$core yMax]]]

# Synthesis names the second stage after the output port it drives, so the
# second column takes every register of u_fret that is not in the first.
set members [dict create stage1 {} stage2 {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_fret.* $name] && [[$inst getMaster] isSequential]} {
    dict lappend members [expr {[string match u_fret.stage1_* $name] ? "stage1" : "stage2"}] $inst
  }
}

foreach {stage box} $columns {
  set region [odb::dbRegion_create $block fret_$stage]
  odb::dbBox_create $region {*}$box
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region fret_$stage]
  foreach inst [dict get $members $stage] {
    $group addInst $inst
  }
  set count [llength [dict get $members $stage]]
  if {$count != 257} {
    error "fret_$stage holds $count registers, expected 257"
  }
  puts [format "Region fret_%s: %d registers in %.2f um" $stage $count [expr {$fence / double($dbu)}]]
}
