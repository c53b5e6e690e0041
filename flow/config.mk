# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the psf block
# ----------------------------------------------------------------------------

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PSF_ROOT := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM    = asap7
export DESIGN_NAME = psf

export VERILOG_FILES ?= $(addprefix $(PSF_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PSF_ROOT)/design.json))
export SDC_FILE       = $(FLOW_DIR)/constraints/psf_flow.sdc
export PSF_FUNC_SDC   = $(FLOW_DIR)/constraints/psf_func.sdc

# ORFS takes the synthesis clock from the first period in SDC_FILE, which
# sources the functional constraints and names none itself.
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# Every mode's constraints, the functional mode first
export PSF_MODE_SDC_FILES = $(FLOW_DIR)/constraints/psf_func.sdc $(FLOW_DIR)/constraints/psf_shift.sdc

# SDC_FILE is cleared before the clock tree stage, which sources the
# constraints again under this name.
export PSF_SDC_FILE   = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

# The RVT buffer library only models the port drivers; its cells are barred.
SRAM_LEF        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
DRIVER_SLOW_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_FAST_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(DRIVER_SLOW_LIB)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(DRIVER_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(DRIVER_FAST_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc -nordff
export ADDER_MAP_FILE     =
export ABC_AREA           = 0

# Register arrays are mapped to flip-flops before the memory pass, so that
# each word keeps its RTL name. Without -nordff, memory_dff pulled the
# registered indices of the neighbor offset table into the table's read port
# and left 15 registers without an RTL partner (run 005).
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export PSF_UTILIZATION = 53

# Die outline frozen with the RTL at 35a5185: 53% starting utilization over a
# 3:2 rectangle gave 189.540 x 126.360 um (23,950 um2), core 187.380 x
# 124.200 um inside a 1.08 um margin.
export PSF_DIE_SIZE = 189.540 126.360

export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export IO_PLACER_H = M6
export IO_PLACER_V = M5

export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains are stitched on the global placement, ahead of the stock repair
export PRE_RESIZE_TCL         = $(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Run 004 lost 10 ps of setup from global route to the extracted layout, so
# setup is repaired with that much to spare. Hold lost 6.4 ps from global
# route to the routed block in run 006, and a block's hold reads 4 to 6 ps
# worse in flat timing at the top than alone, so hold keeps 15 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15
export TNS_END_PERCENT    = 100

# Routed slews came out up to 35% above the global route estimate (run 005,
# scan enable), and a pass-through net repaired to 80% of the limit at
# global route reached 320.4 ps against 320 when routed (first build of run
# 008). Slew is repaired to 70% of the limit, which leaves room for 40%.
export SLEW_MARGIN        = 30

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_setup.tcl

# Routing took 7.9 ps of setup from global route in run 009, which left a
# filter's stage 2 at 2.2 ps and the stage balance spread over 80.7 ps
# against 80. The repair at global route keeps 20 ps.
export ROUTE_SETUP_SLACK_MARGIN = 20
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_check.tcl

# ----------------------------------------------------------------------------
# Engineering change
# ----------------------------------------------------------------------------

# The routed block is extracted and repaired where it misses setup, hold,
# slew or capacitance, before the fill cells (flow/eco.tcl).
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export GDS_ALLOW_EMPTY       = fakeram_256x64
