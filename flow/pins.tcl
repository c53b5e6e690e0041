# ----------------------------------------------------------------------------
# pins.tcl  Pin sides, layers and order
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]

# Ports matching a pattern, bits in ascending order
proc ports {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# Spread ports evenly along one edge between two coordinates
proc spread {names edge from to} {
  set die    [[ord::get_db_block] getDieArea]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set die_x0 [expr {[$die xMin] / double($dbu)}]
  set die_y0 [expr {[$die yMin] / double($dbu)}]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set count  [llength $names]
  set step  [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  if {$count == 1} {
    set from [expr {($from + $to) / 2.0}]
  }
  foreach name $names {
    switch $edge {
      north { set layer M5; set size {0.024 0.240}; set location [list $from $die_y1] }
      south { set layer M5; set size {0.024 0.240}; set location [list $from $die_y0] }
      west  { set layer M6; set size {0.240 0.032}; set location [list $die_x0 $from] }
      east  { set layer M6; set size {0.240 0.032}; set location [list $die_x1 $from] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set from [expr {$from + $step}]
  }
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Import port over the west half, clocks and reset at the center, control port
# and its clock at the north-east corner beside the crossing.
spread [concat imp_valid imp_ready [ports imp_data*]]           north [expr {0.02 * $width}] [expr {0.46 * $width}]
spread {rst_n clk scan_en}                                      north [expr {0.48 * $width}] [expr {0.52 * $width}]
spread [lrange [ports scan_in*] 0 6]                            north [expr {0.54 * $width}] [expr {0.58 * $width}]
spread [lrange [ports scan_out*] 0 6]                           north [expr {0.59 * $width}] [expr {0.63 * $width}]
spread [concat cfg_clk cfg_rst_n csr_req csr_we csr_ack [ports csr_addr*] [ports csr_wdata*] [ports csr_rdata*]] \
                                                                north [expr {0.66 * $width}] [expr {0.96 * $width}]
spread {scan_in[7] scan_out[7]}                                 north [expr {0.97 * $width}] [expr {0.98 * $width}]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

spread [concat lane0_valid lane0_ready [ports lane0_data*]] south [expr {0.26 * $width}] [expr {0.49 * $width}]
spread [concat lane1_valid lane1_ready [ports lane1_data*]] south [expr {0.51 * $width}] [expr {0.74 * $width}]

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

# The pass-through bus enters and leaves at the same height bit for bit, so
# that neighboring copies abut. It is spread over the SRAM band, which blocks
# nothing on metal 6.
set top     [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band_y0 $top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_y0 [expr {min($band_y0, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set band_from [expr {$band_y0 + 1.0}]
set band_to   [expr {$top - 2.0}]

spread [concat fret_in_valid  [ports fret_in_data*]]  west $band_from $band_to
spread [concat fret_out_valid [ports fret_out_data*]] east $band_from $band_to
