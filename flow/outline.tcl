# ----------------------------------------------------------------------------
# outline.tcl  Die and core outline from the synthesized area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Cell and SRAM area
# Flip-flops are counted as the scan flip-flops that replace them after the
# floorplan, because the swap adds about a quarter to every register.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]
      && ![string match u_rst_sync.* [$inst getName]]
      && ![string match u_cfg_rst_sync.* [$inst getName]]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Die of 3:2 around a core at the starting utilization
# A die of 1.5 H by H with a margin m holds a core of (1.5 H - 2 m) (H - 2 m),
# which is solved for H. H is then rounded to whole 1.08 um steps, so that the
# die width and the core edges fall on the site and row grid.
set utilization [expr {$::env(PSF_UTILIZATION) / 100.0}]
set margin      1.08
set core_area   [expr {($cell_area + $sram_area) / $utilization}]
set height      [expr {(5 * $margin + sqrt($margin * $margin + 6 * $core_area)) / 3}]
set height      [expr {round($height / 1.08) * 1.08}]
set width       [expr {1.5 * $height}]

puts [format "Outline from the synthesized area: cells %.0f um2, SRAMs %.0f um2, die %.3f x %.3f um" \
  $cell_area $sram_area $width $height]

# Since RTL freeze the die is the one this computation gave at freeze, so
# that later netlists keep the outline given to chip integration.
if {[info exists ::env(PSF_DIE_SIZE)] && $::env(PSF_DIE_SIZE) ne ""} {
  lassign $::env(PSF_DIE_SIZE) width height
}

set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Outline: cells %.0f um2, SRAMs %.0f um2, die %.3f x %.3f um, core utilization %.1f%%" \
  $cell_area $sram_area $width $height \
  [expr {100 * ($cell_area + $sram_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]]
