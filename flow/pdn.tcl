# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from metal 1 rails to metal 9 pins
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal 8 and 9 carry the supply from the top, and the block pins are the
# metal 9 straps. Metal 8 runs at half the metal 9 pitch, shifted so that its
# last pair lies 6 um below the top row: at the metal 9 pitch the SRAM clock
# buffers in the top rows of the channels were fed over 9 um of metal 7 and
# dropped 3.24% (run 005), and 2.13% with this layout.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.400 -pitch 10.80 -offset 7.600
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 21.60 -offset 4.000

# The default via arrays between metal 6 and 9 break the cut spacing of V6 to
# V8, so their cuts are spread to the pitches below.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Metal 5 straps over each SRAM join its metal 4 supply stripes. The six
# pairs stay at least 1.5 um from either edge, which leaves the pin escape
# free in both orientations.
set halo $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -orient {R0 MY} -halo [list $halo $halo $halo $halo]

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.360 -pitch 2.40 -offset 1.500 -number_of_straps 6

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
