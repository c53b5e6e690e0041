# ----------------------------------------------------------------------------
# Makefile  Build, flow and sign-off targets of psf
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

NUM_CORES    ?= 4
FLOW_VARIANT ?= base
FLOW_WORK    := $(CURDIR)/build/flow
RESULTS      := $(FLOW_WORK)/results/asap7/psf/$(FLOW_VARIANT)

# The platform sets its own list, so the block's list is given on the command
# line. DFFHQx4 has no scan twin, and the RVT cells only model port drivers.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan place cts route finish picture bench ci-flow clean-flow

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

# ORFS tracks its own inputs only. A stage whose own script changed is removed
# here, so that it runs again with every stage after it.
$(RESULTS)/2_1_floorplan.odb: flow/outline.tcl flow/scan_swap.tcl
	rm -f $@
$(RESULTS)/2_2_floorplan_macro.odb: flow/floorplan.tcl flow/pins.tcl flow/regions.tcl
	rm -f $@
$(RESULTS)/2_4_floorplan_pdn.odb: flow/pdn.tcl
	rm -f $@
$(RESULTS)/4_1_cts.odb: flow/post_cts.tcl
	rm -f $@

FLOORPLAN_STAGES := $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb $(RESULTS)/2_4_floorplan_pdn.odb

synth:
	$(ORFS) synth

floorplan: $(FLOORPLAN_STAGES)
	$(ORFS) floorplan

place: $(FLOORPLAN_STAGES)
	$(ORFS) place

cts: $(FLOORPLAN_STAGES) $(RESULTS)/4_1_cts.odb
	$(ORFS) cts

route: $(FLOORPLAN_STAGES) $(RESULTS)/4_1_cts.odb
	$(ORFS) route

finish: $(FLOORPLAN_STAGES) $(RESULTS)/4_1_cts.odb
	$(ORFS) finish

# Placement picture of a database, by default the detailed placement
picture: PICTURE_ODB ?= $(RESULTS)/3_5_place_dp.odb
picture:
	PSF_PICTURE_ODB=$(PICTURE_ODB) PSF_PICTURE_PNG=$(FLOW_WORK)/$(basename $(notdir $(PICTURE_ODB))).png \
	  openroad -python -exit -no_init -no_splash flow/picture.py

clean-flow:
	rm -rf $(FLOW_WORK)/results/asap7/psf/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/psf/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/reports/asap7/psf/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/psf/$(FLOW_VARIANT)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-flow: $(FLOORPLAN_STAGES)
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks PSF_CHECKED_ODB=3_3_place_gp.odb

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

bench:
	signoff run signoff/psf.toml --only design,bench --out build/signoff-bench

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

include scripts/checks.mk
