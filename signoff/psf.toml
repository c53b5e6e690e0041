# -----------------------------------------------------------------------------
# psf.toml  Sign-off configuration of the psf block
# -----------------------------------------------------------------------------

include = ["signoff/psf.limits.toml", "signoff/psf.faults.toml", "signoff/psf.common.toml"]
design  = "design.json"
patience = 4

# The release is built in the base variant. Other variants are judged with
# -D variant=NAME.
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/psf/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/psf/$variant/6_final.odb"
gds   = "build/flow/results/asap7/psf/$variant/6_final.gds"

# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------

# The pin order goes to chip integration with the block and is written again
# by make handoff from the routed database.
[[rebuilt]]
committed = "views/psf_pin_order.csv"
built     = "build/handoff/psf_pin_order.csv"
