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

.PHONY: synth floorplan place cts route finish clock-report views picture congestion bench ci-flow clean-flow signoff

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# ORFS follows the dates of its own inputs only. Each stage below also keeps
# a hash of its hook scripts and of its sections of flow/config.mk beside its
# first result. When that hash changes, the result is removed, so that the
# stage runs again with every stage after it. A result without a hash is
# taken as current.
RTL_FILES = $(or $(VERILOG_FILES),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

config_sections = awk -v want='$(1)' 'last ~ /^\# -+$$/ && /^\# [A-Z]/ { section = substr($$0, 3) } { last = $$0 } index("|" want "|", "|" section "|")' flow/config.mk

define stage_inputs
	@result=$(1); stamp=$$result.inputs; \
	 hash=$$( { cat $(2); $(if $(3),$(call config_sections,$(3));) } | sha1sum | cut -c1-40 ); \
	 if [ -f $$result ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" != "$$hash" ]; then \
	   echo "$$(basename $$result): inputs changed, the stage runs again"; rm -f $$result; \
	 fi; \
	 mkdir -p $$(dirname $$result); echo $$hash > $$stamp
endef

.PHONY: stage-inputs
stage-inputs:
	$(call stage_inputs,$(RESULTS)/1_1_yosys_canonicalize.rtlil,$(RTL_FILES) flow/synth_names.tcl flow/constraints/psf_flow.sdc flow/constraints/psf_func.sdc,Design|Libraries and corners|Synthesis)
	$(call stage_inputs,$(RESULTS)/2_1_floorplan.odb,flow/outline.tcl flow/scan_swap.tcl,Floorplan)
	$(call stage_inputs,$(RESULTS)/2_2_floorplan_macro.odb,flow/floorplan.tcl flow/pins.tcl flow/regions.tcl,)
	$(call stage_inputs,$(RESULTS)/2_4_floorplan_pdn.odb,flow/pdn.tcl,)
	$(call stage_inputs,$(RESULTS)/3_1_place_gp_skip_io.odb,/dev/null,Placement)
	$(call stage_inputs,$(RESULTS)/3_4_place_resized.odb,flow/scan_stitch.tcl flow/scan_enable.tcl,)
	$(call stage_inputs,$(RESULTS)/4_1_cts.odb,flow/cts.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/corner_slack.tcl,Timing repair|Clock tree)
	$(call stage_inputs,$(RESULTS)/5_1_grt.odb,flow/route_setup.tcl flow/route_check.tcl,Routing)
	$(call stage_inputs,$(RESULTS)/5_3_fillcell.odb,flow/eco.tcl flow/extract.tcl flow/corner_slack.tcl,Engineering change)
	$(call stage_inputs,$(FLOW_WORK)/logs/asap7/psf/$(FLOW_VARIANT)/6_report.log,flow/final_setup.tcl flow/eco_hold.tcl flow/extract.tcl flow/corner_slack.tcl flow/final_report.tcl,Finish)

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

synth: stage-inputs
	$(ORFS) synth

floorplan: stage-inputs
	$(ORFS) floorplan

place: stage-inputs
	$(ORFS) place

cts: stage-inputs
	$(ORFS) cts

route: stage-inputs
	$(ORFS) route

finish: stage-inputs
	$(ORFS) finish

# Insertion delay, skew and slew of the tree at each corner, by default on
# the final database and its parasitics
clock-report: CLOCK_ODB ?= $(RESULTS)/6_final.odb
clock-report: CLOCK_PARASITICS ?= $(if $(filter 6_final.odb,$(notdir $(CLOCK_ODB))),$(RESULTS)/6_final.spef,placement)
clock-report:
	for corner in slow typical fast; do \
	  PSF_CLOCK_ODB=$(abspath $(CLOCK_ODB)) PSF_CLOCK_CORNER=$$corner PSF_CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	  PSF_CLOCK_REPORT=$(FLOW_WORK)/reports/asap7/psf/$(FLOW_VARIANT)/clock_$(basename $(notdir $(CLOCK_ODB)))_$$corner.rpt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner; \
	done

# Liberty views at SS and FF and the abstract LEF of the routed block, each
# corner in a session of its own
VIEWS_SCRIPT ?= flow/views.tcl
views:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(VIEWS_SCRIPT) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner; \
	done

# Placement picture of a database, by default the detailed placement
picture: PICTURE_ODB ?= $(RESULTS)/3_5_place_dp.odb
picture: PICTURE_WIDTH ?= 1500
picture:
	PSF_PICTURE_ODB=$(PICTURE_ODB) PSF_PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PSF_PICTURE_PNG=$(FLOW_WORK)/$(basename $(notdir $(PICTURE_ODB)))_$(PICTURE_WIDTH).png \
	  openroad -python -exit -no_init -no_splash flow/picture.py

# Global route usage of a database that holds its guides
congestion: CONGESTION_ODB ?= $(RESULTS)/5_1_grt.odb
congestion:
	PSF_PICTURE_ODB=$(CONGESTION_ODB) PSF_PICTURE_PNG=$(FLOW_WORK)/congestion_$(FLOW_VARIANT).png \
	  openroad -python -exit -no_init -no_splash flow/congestion.py

clean-flow:
	rm -rf $(FLOW_WORK)/results/asap7/psf/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/psf/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/reports/asap7/psf/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/psf/$(FLOW_VARIANT)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-flow: stage-inputs
	$(ORFS) 3_4_place_resized
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks PSF_CHECKED_ODB=3_4_place_resized.odb

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

bench:
	signoff run signoff/psf.toml --only design,bench --out build/signoff-bench

# The release: release 1.0 to GDS with its hand-off views, then release 1.1
# as the ECO on that database with its views, then sign-off and the block's
# own checks on both routed databases. Sign-off of 1.0 runs before the
# ECO's build, not beside it: pin access in the ECO's routing check took
# 34 GB of the machine's 48 (run 016). Every check runs, and the target
# fails when any of them fails.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which
# later runs are compared with.
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := check-latency-rtl check-latency-netlist check-stage-balance-signoff check-slvt \
                  check-floorplan check-scan-shift check-reset-sim-netlist check-views

ECO_VIEWS_ARGS  = --early-arrival --odb $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef \
                  --sdc $(ECO_RESULTS)/6_final.sdc --limits signoff/psf.limits.toml
BASE_CHECK_VARS = CHECK_RESULTS=$(RESULTS) ODB=$(RESULTS)/6_final.odb CHAINS=required
# The own checks of release 1.1 read the ECO's database. The floorplan
# check's starting utilization judges the outline, which the ECO keeps and
# which release 1.0 sized from its own synthesized netlist, so that check
# reads the 1.0 netlist (SYNTH).
ECO_CHECK_VARS  = CHECK_RESULTS=$(ECO_RESULTS) ODB=$(ECO_RESULTS)/6_final.odb CHAINS=required \
                  CHECK_WORK=build/checks-eco CHECK_DESIGN=$(ECO_SRC)/design.json SIGNOFF_NAME=psf_eco \
                  SYNTH=$(RESULTS)/1_2_yosys.v HANDOFF=build/handoff-eco VIEWS_ARGS='$(ECO_VIEWS_ARGS)'

.PHONY: signoff-base signoff-eco eco-release

signoff: stage-inputs
	$(ORFS) finish
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory handoff
	mkdir -p build
	rm -f build/signoff-base.failed build/signoff-eco.failed
	$(MAKE) --no-print-directory signoff-base
	$(MAKE) --no-print-directory eco-release
	$(MAKE) --no-print-directory signoff-eco
	failed="$$(cat build/signoff-base.failed build/signoff-eco.failed)"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: sign-off and all own checks of releases 1.0 and 1.1 ran without a failure"

signoff-base:
	failed=""; \
	signoff run signoff/psf.toml -j $(NUM_CORES) -D variant=$(FLOW_VARIANT) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff-$(FLOW_VARIANT).log || failed=" signoff(1.0)"; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(BASE_CHECK_VARS) || failed="$$failed $$check(1.0)"; \
	done; \
	echo "$$failed" > build/signoff-base.failed

eco-release:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory views FLOW_VARIANT=eco VIEWS_SCRIPT=eco/views.tcl
	$(MAKE) --no-print-directory handoff FLOW_VARIANT=eco VIEWS_SCRIPT=eco/views.tcl HANDOFF=build/handoff-eco \
	  HANDOFF_EARLY_LIBS="psf_slow_min.lib psf_fast_min.lib" \
	  HANDOFF_CHANGE="release 1.1, the IMPORT_COUNT ECO (eco/) on the release 1.0 database"

signoff-eco:
	failed=""; \
	test -f $(ECO_RESULTS)/6_final.odb || failed=" eco"; \
	signoff run signoff/psf_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff-eco.log || failed="$$failed signoff(1.1)"; \
	for check in $(SIGNOFF_CHECKS) check-eco-time; do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || failed="$$failed $$check(1.1)"; \
	done; \
	echo "$$failed" > build/signoff-eco.failed

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

include scripts/checks.mk
include scripts/handoff.mk
include eco/eco.mk
