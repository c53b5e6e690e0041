# -----------------------------------------------------------------------------
# psf_eco.toml  Sign-off configuration of release 1.1, the IMPORT_COUNT ECO
# -----------------------------------------------------------------------------

include = ["signoff/psf.limits.toml", "signoff/psf.common.toml", "signoff/psf_eco.faults.toml"]
name    = "psf_eco"
design  = "build/eco/src/design.json"
patience = 4

# make eco-src writes the patched copy of the 1.0 sources, and make eco
# builds the eco variant from the 1.0 variant's routed database.
[files]
synth = "build/flow/results/asap7/psf/eco/1_2_yosys.v"
odb   = "build/flow/results/asap7/psf/eco/6_final.odb"
gds   = "build/flow/results/asap7/psf/eco/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The removed gates fed only the old read multiplexer of u_csr_cdc.read_data
# bits 15:0, whose fan-in the change replaces. The new registers' clock pins
# join leaf nets of the ungated clk tree.
[frozen]
start  = "build/flow/results/asap7/psf/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "release 1.1 is an ECO on the routed 1.0 database"

# -----------------------------------------------------------------------------
# Goals of the ECO, derived from the patch in run record 015; its run time
# is held by make check-eco-time
# -----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 318

[[goal]]
figure = "cells_removed"
max    = 175

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 560

# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/psf_pin_order.csv"
built     = "build/handoff-eco/psf_pin_order.csv"
