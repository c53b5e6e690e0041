# ----------------------------------------------------------------------------
# eco.mk  Release 1.1 as an ECO on the 1.0 routed database
# ----------------------------------------------------------------------------

ECO_SRC      := build/eco/src
ECO_RESULTS  := $(FLOW_WORK)/results/asap7/psf/eco
ECO_LOGS     := $(FLOW_WORK)/logs/asap7/psf/eco
BASE_RESULTS := $(FLOW_WORK)/results/asap7/psf/base
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_LIBERTY   = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
                  $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib fakeram_256x64.lib)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
           WORK_HOME=$(FLOW_WORK) \
           FLOW_VARIANT=eco \
           NUM_CORES=$(NUM_CORES) \
           DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: eco eco-src eco-synth eco-edit eco-finish check-eco-time eco-picture

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A copy of the 1.0 sources with the patches applied. The design file names
# the copy's files, so that sign-off reads the patched design. Only files
# whose content changed are copied again, so that the flow does not take new
# dates for a change.
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model tests design.json $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch; done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]; \
	  design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	  design["spec"] = "doc/spec.rst"; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $(ECO_SRC).new/design.json $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ECO_SRC).new && find . -type f | while read -r file; do \
	  cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; \
	done
	cd $(ECO_SRC) && find . -type f | while read -r file; do test -f "../src.new/$$file" || rm "$$file"; done
	rm -rf $(ECO_SRC).new

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

eco-synth: eco-src
	$(call stage_inputs,$(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil,$(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) flow/synth_names.tcl flow/constraints/psf_flow.sdc flow/constraints/psf_func.sdc eco/config.mk,Design|Libraries and corners|Synthesis)
	$(ECO_ORFS) synth

# The edit starts from copies of the 1.0 variant's final database and
# constraints in the same build folder. Each step keeps a hash of its inputs
# beside its result and runs again only when that hash changes.
ECO_EDIT_INPUTS   = $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(BASE_RESULTS)/5_1_grt.sdc \
                    $(ECO_RESULTS)/eco_cones.txt eco/eco.tcl eco/route.tcl eco/check.tcl flow/eco.tcl \
                    eco/config.mk flow/config.mk
ECO_FINISH_INPUTS = $(ECO_RESULTS)/5_2_route.odb flow/eco.tcl flow/extract.tcl flow/corner_slack.tcl \
                    flow/final_setup.tcl flow/eco_hold.tcl flow/final_report.tcl eco/config.mk flow/config.mk

eco_hash = cat $(1) | sha1sum | cut -c1-40
eco_current = test -f $(1) && test -f $(1).inputs && [ "$$(cat $(1).inputs)" = "$$($(call eco_hash,$(2)))" ]

eco-edit: eco-synth
	test -f $(BASE_RESULTS)/6_final.odb || { echo "make eco-edit: no 1.0 database $(BASE_RESULTS)/6_final.odb"; exit 1; }
	python3 eco/cones.py $(BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v --liberty $(ECO_LIBERTY) \
	  --out $(ECO_RESULTS)/eco_cones.txt
	if $(call eco_current,$(ECO_RESULTS)/5_2_route.odb,$(ECO_EDIT_INPUTS)); then \
	  echo "make eco-edit: 5_2_route.odb is current"; \
	else \
	  rm -f $(ECO_RESULTS)/5_2_route.odb.inputs; \
	  cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_eco_start.odb; \
	  cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_eco_start.sdc; \
	  cp $(BASE_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc; \
	  PSF_ECO_CONES=$(ECO_RESULTS)/eco_cones.txt \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_0_eco_edit; \
	  input=5_0_eco_edited.odb; \
	  for round in 1 2 3 4 5 6 7 8 9 10; do \
	    PSF_ECO_ROUND=$$round PSF_ECO_ROUTE_IN=$$input PSF_ECO_ROUTE_OUT=$(ECO_RESULTS)/5_0_eco_routed_$$round.odb \
	      $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=5_0_eco_route_$$round; \
	    PSF_ECO_ROUND=$$round PSF_ECO_ROUTE_IN=5_0_eco_routed_$$round.odb PSF_ECO_ROUTE_OUT=$(ECO_RESULTS)/5_0_eco_checked_$$round.odb \
	      $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/check.tcl RUN_LOG_NAME_STEM=5_0_eco_check_$$round; \
	    if [ "$$(cat $(ECO_RESULTS)/5_0_eco_route.status)" = 0 ] && [ "$$(cat $(ECO_RESULTS)/5_0_eco_check.status)" = 0 ]; then break; fi; \
	    if [ $$round = 10 ]; then echo "make eco-edit: routing faults left after ten rounds"; exit 1; fi; \
	    input=5_0_eco_checked_$$round.odb; \
	  done; \
	  cp $(ECO_RESULTS)/5_0_eco_checked_$$round.odb $(ECO_RESULTS)/5_2_route.odb; \
	  $(call eco_hash,$(ECO_EDIT_INPUTS)) > $(ECO_RESULTS)/5_2_route.odb.inputs; \
	fi

# The ECO stage of release 1.0 (flow/eco.tcl) runs in the fill stage, then
# the finish stage and the GDS as in release 1.0.
eco-finish:
	if $(call eco_current,$(ECO_RESULTS)/6_final.gds,$(ECO_FINISH_INPUTS)); then \
	  echo "make eco-finish: 6_final.gds is current"; \
	else \
	  rm -f $(ECO_RESULTS)/6_final.gds.inputs; \
	  $(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc; \
	  $(ECO_ORFS) do-finish; \
	  $(ECO_ORFS) do-gds; \
	  $(call eco_hash,$(ECO_FINISH_INPUTS)) > $(ECO_RESULTS)/6_final.gds.inputs; \
	fi

eco: eco-edit
	$(MAKE) --no-print-directory eco-finish

# ----------------------------------------------------------------------------
# Run time of the ECO
# ----------------------------------------------------------------------------

# The edit and the ECO stage each log their run time. The goal is derived in
# run record 015.
ECO_TIME_GOAL := 45

check-eco-time:
	@awk -v goal=$(ECO_TIME_GOAL) ' \
	  /run time [0-9.]+ min$$/ { total += $$(NF - 1); steps[FILENAME]++; print "ECO run time: " $$0 " (" FILENAME ")" } \
	  END { \
	    if (length(steps) != 2) { print "check-eco-time: FAILED: no run time in the edit or ECO stage report"; exit 1 } \
	    printf "ECO run time: %.1f min in all against %d\n", total, goal; \
	    if (total > goal) { print "check-eco-time: FAILED: over the goal"; exit 1 } \
	    print "check-eco-time: passed" }' \
	  $(FLOW_WORK)/reports/asap7/psf/eco/5_0_eco_edit.rpt $(FLOW_WORK)/reports/asap7/psf/eco/5_3_eco_changes.rpt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The routed 1.1 block with the cells that the ECO added marked
eco-picture: PICTURE_WIDTH ?= 1500
eco-picture:
	PSF_PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PSF_PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PSF_PICTURE_PNG=$(FLOW_WORK)/eco_changes_$(PICTURE_WIDTH).png \
	PSF_ECO_CELLS='eco_* u_csr.import_count*' \
	  openroad -python -exit -no_init -no_splash eco/picture.py
