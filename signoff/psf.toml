# -----------------------------------------------------------------------------
# psf.toml  Sign-off configuration of the psf block
# -----------------------------------------------------------------------------

include = "signoff/psf.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/psf/base/1_synth.v"
odb   = "build/flow/results/asap7/psf/base/6_final.odb"
gds   = "build/flow/results/asap7/psf/base/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["flow/constraints/psf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/psf_shift.sdc"]

# Memories

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

# Scan, stitched after synthesis

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis; the clock gates' test enable follows scan_en"
