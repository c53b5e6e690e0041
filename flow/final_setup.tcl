# ----------------------------------------------------------------------------
# final_setup.tcl  Hold swaps and supply resistance before the final report
# ----------------------------------------------------------------------------

# Hold swaps
source [file join [file dirname [info script]] eco_hold.tcl]

# The platform gives M8 and M9 no resistance, which stops the supply
# analysis of the final report (PSM-0021). The values are those of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
