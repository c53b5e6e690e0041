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

# The except list is written by eco/frozen_except.py from the edit report.
# The removed gates fed only the old read multiplexer of u_csr_cdc.read_data
# bits 15:0, whose fan-in the change replaces. The new registers' clock pins
# join leaf nets of the ungated clk tree.
[frozen]
start  = "build/flow/results/asap7/psf/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Clock sinks that the new registers add to the tree
  "u_csr.import_count[0]$_SDFFE_PP0P_",
  "u_csr.import_count[10]$_SDFFE_PP0P_",
  "u_csr.import_count[11]$_SDFFE_PP0P_",
  "u_csr.import_count[12]$_SDFFE_PP0P_",
  "u_csr.import_count[13]$_SDFFE_PP0P_",
  "u_csr.import_count[14]$_SDFFE_PP0P_",
  "u_csr.import_count[15]$_SDFFE_PP0P_",
  "u_csr.import_count[1]$_SDFFE_PP0P_",
  "u_csr.import_count[2]$_SDFFE_PP0P_",
  "u_csr.import_count[3]$_SDFFE_PP0P_",
  "u_csr.import_count[4]$_SDFFE_PP0P_",
  "u_csr.import_count[5]$_SDFFE_PP0P_",
  "u_csr.import_count[6]$_SDFFE_PP0P_",
  "u_csr.import_count[7]$_SDFFE_PP0P_",
  "u_csr.import_count[8]$_SDFFE_PP0P_",
  "u_csr.import_count[9]$_SDFFE_PP0P_",
  # Gates of the old read multiplexer of u_csr_cdc.read_data[15:0], removed
  "_55495_",
  "_55496_",
  "_55497_",
  "_55498_",
  "_55499_",
  "_55500_",
  "_55503_",
  "_55504_",
  "_55505_",
  "_55506_",
  "_55507_",
  "_55508_",
  "_55511_",
  "_55512_",
  "_55513_",
  "_55514_",
  "_55515_",
  "_55516_",
  "_55519_",
  "_55520_",
  "_55521_",
  "_55527_",
  "_55528_",
  "_55529_",
  "_55533_",
  "_55534_",
  "_55535_",
  "_55537_",
  "_55538_",
  "_55539_",
  "_55544_",
  "_55545_",
  "_55546_",
  "_55548_",
  "_55549_",
  "_55550_",
  "_55553_",
  "_55554_",
  "_55555_",
  "_55557_",
  "_55558_",
  "_55559_",
  "_55562_",
  "_55563_",
  "_55564_",
  "_55566_",
  "_55567_",
  "_55568_",
  "_55571_",
  "_55572_",
  "_55573_",
  "_55574_",
  "_55575_",
  "_55576_",
  "_55579_",
  "_55580_",
  "_55581_",
  "_55582_",
  "_55583_",
  "_55584_",
  "_55587_",
  "_55588_",
  "_55589_",
  "_55593_",
  "_55594_",
  "_55595_",
  "_55599_",
  "_55600_",
  "_55601_",
  "_55602_",
  "_55603_",
  "_55604_",
  "_55605_",
  "_55606_",
  "_55607_",
  "_55611_",
  "_55612_",
  "_55613_",
  "_55614_",
  "_55615_",
  "_55616_",
  "_55617_",
  "_55618_",
  "_55619_",
  "_55621_",
  "_55622_",
  "_55623_",
  "_55624_",
  "_55625_",
  "_55626_",
  "_55627_",
  "_55628_",
  "_55629_",
  "_55631_",
  "_55632_",
  "_55633_",
  "_55634_",
  "_55635_",
  "_55636_",
  "_55637_",
  "_55638_",
  "_55639_",
  "_55648_",
  "_55649_",
  "_55650_",
  "_55651_",
  "_55652_",
  "_55653_",
  "_55654_",
  "_55655_",
  "_55656_",
  "_55657_",
  "place5427",
  "place5479",
  "place5480",
  "place5482",
  "place5486",
  "rebuffer7008",
  "rebuffer9595",
]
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
