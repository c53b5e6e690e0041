# ----------------------------------------------------------------------------
# checks.mk  Own checks and continuous integration of psf
# ----------------------------------------------------------------------------

SHELL := /bin/bash

CHECK_RESULTS  := build/flow/results/asap7/psf/base
CHECK_WORK     ?= build/checks
CHECK_PYTHON   ?= python3
CHECK_SDC      ?= flow/constraints/psf_func.sdc
CHECK_RTL_JSON  = $(CHECK_WORK)/latency/rtl.json
CHECK_DESIGN   ?= design.json
SIGNOFF_NAME   ?= psf

.PHONY: ci-eco-bench checks check-latency-rtl check-latency-netlist check-stage-balance check-stage-balance-signoff \
        check-slvt check-floorplan check-scan-shift check-reset-sim check-reset-sim-netlist \
        ci ci-signoff ci-early ci-floorplan

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

check-latency-rtl:
	$(CHECK_PYTHON) scripts/latency.py --rtl --design $(CHECK_DESIGN) --json $(CHECK_RTL_JSON)

check-latency-netlist: NETLIST ?= $(CHECK_RESULTS)/6_final.v
check-latency-netlist:
	$(CHECK_PYTHON) scripts/latency.py --rtl --design $(CHECK_DESIGN) --json $(CHECK_RTL_JSON) --elaborate-only
	$(CHECK_PYTHON) scripts/latency.py --netlist $(NETLIST) --json $(CHECK_WORK)/latency/$(notdir $(basename $(NETLIST))).json \
	  --rtl-json $(CHECK_RTL_JSON)

# ----------------------------------------------------------------------------
# Filter stage balance
# ----------------------------------------------------------------------------

# A database from the clock tree on is timed with propagated clocks. The
# routed database takes the flow's SPEF where one was written.
check-stage-balance: ODB ?= $(CHECK_RESULTS)/6_final.odb
check-stage-balance: SPEF ?= $(if $(filter 6_final.odb,$(notdir $(ODB))),$(wildcard $(dir $(ODB))6_final.spef))
check-stage-balance:
	$(CHECK_PYTHON) scripts/latency.py --rtl --design $(CHECK_DESIGN) --json $(CHECK_RTL_JSON) --elaborate-only
	$(CHECK_PYTHON) scripts/stage_balance.py --odb $(ODB) --sdc $(CHECK_SDC) $(if $(SPEF),--spef $(SPEF)) \
	  $(if $(filter 4_% 5_% 6_%,$(notdir $(ODB))),--propagated) --rtl-json $(CHECK_RTL_JSON) \
	  --out $(CHECK_WORK)/stage_balance/$(notdir $(basename $(ODB))).txt

# signoff's own setup slacks of every endpoint, after a whole run, at each
# corner of the functional mode; every corner must hold the rule
SIGNOFF_STA_CORNERS ?= SS TT FF
check-stage-balance-signoff:
	$(CHECK_PYTHON) scripts/latency.py --rtl --design $(CHECK_DESIGN) --json $(CHECK_RTL_JSON) --elaborate-only
	$(if $(STA),$(CHECK_PYTHON) scripts/stage_balance.py --report $(STA) --rtl-json $(CHECK_RTL_JSON), \
	  for corner in $(SIGNOFF_STA_CORNERS); do \
	    echo "stage balance at $$corner"; \
	    $(CHECK_PYTHON) scripts/stage_balance.py --report build/signoff/$(SIGNOFF_NAME)/timing/func/$$corner/sta.tsv --rtl-json $(CHECK_RTL_JSON) || exit 1; \
	  done)

# ----------------------------------------------------------------------------
# Vt mix, floorplan and scan rules
# ----------------------------------------------------------------------------

check-slvt: ODB ?= $(CHECK_RESULTS)/6_final.odb
check-slvt:
	$(CHECK_PYTHON) scripts/slvt.py $(ODB) --list $(CHECK_WORK)/slvt/$(notdir $(basename $(ODB))).tsv

# CHAINS=required once the chains are stitched
check-floorplan: ODB ?= $(CHECK_RESULTS)/3_3_place_gp.odb
check-floorplan: SYNTH ?= $(CHECK_RESULTS)/1_2_yosys.v
check-floorplan: CHAINS ?= if-stitched
check-floorplan:
	$(CHECK_PYTHON) scripts/floorplan.py $(ODB) --synth $(SYNTH) --chains $(CHAINS) \
	  --dump $(CHECK_WORK)/floorplan/$(notdir $(basename $(ODB))).tsv

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

check-scan-shift: NETLIST ?= $(CHECK_RESULTS)/6_final.v
check-scan-shift:
	$(CHECK_PYTHON) scripts/scan_shift.py $(NETLIST) --work $(CHECK_WORK)/scan_shift

check-reset-sim:
	$(CHECK_PYTHON) scripts/reset_sim.py --rtl --design $(CHECK_DESIGN) --work $(CHECK_WORK)/reset_sim/rtl

check-reset-sim-netlist: NETLIST ?= $(CHECK_RESULTS)/6_final.v
check-reset-sim-netlist:
	$(CHECK_PYTHON) scripts/reset_sim.py --netlist $(NETLIST) --design $(CHECK_DESIGN) --work $(CHECK_WORK)/reset_sim/netlist

# ----------------------------------------------------------------------------
# Every check on the final database
# ----------------------------------------------------------------------------

checks:
	$(MAKE) check-latency-rtl
	$(MAKE) check-latency-netlist
	$(MAKE) check-stage-balance
	$(MAKE) check-slvt
	$(MAKE) check-floorplan ODB=$(CHECK_RESULTS)/6_final.odb CHAINS=required
	$(MAKE) check-scan-shift
	$(MAKE) check-reset-sim
	$(MAKE) check-reset-sim-netlist

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Coverage and mutants run since the testbench passes; CI_MUTANTS=0 leaves
# the mutants out.
comma      := ,
CI_MUTANTS ?= 1
CI_ONLY     = lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)
CI_ODB     ?= $(CHECK_RESULTS)/3_4_place_resized.odb
CI_CORES   ?=

# A SIGNOFF FAIL line fails the step even where signoff exits 0.
ci-signoff:
	mkdir -p build
	set -o pipefail; signoff run signoff/psf.toml $(if $(CI_CORES),-j $(CI_CORES)) --only $(CI_ONLY) --out build/signoff-ci 2>&1 | tee build/signoff-ci.log
	! grep -q '^SIGNOFF FAIL' build/signoff-ci.log

# The release 1.1 testbench on the patched copy of the sources
ci-eco-bench:
	$(MAKE) --no-print-directory eco-src
	mkdir -p build
	set -o pipefail; signoff run signoff/psf_eco.toml $(if $(CI_CORES),-j $(CI_CORES)) --only lock,design,bench --out build/signoff-ci-eco 2>&1 | tee build/signoff-ci-eco.log
	! grep -q '^SIGNOFF FAIL' build/signoff-ci-eco.log

ci-early:
	mkdir -p build
	set -o pipefail; signoff run signoff/psf.toml $(if $(CI_CORES),-j $(CI_CORES)) --early $(CI_ODB) --out build/signoff-early 2>&1 | tee build/signoff-early.log
	! grep -q '^SIGNOFF FAIL' build/signoff-early.log

ci-floorplan:
	$(CHECK_PYTHON) scripts/floorplan.py $(CI_ODB) --synth $(CHECK_RESULTS)/1_2_yosys.v --chains if-stitched \
	  --dump $(CHECK_WORK)/floorplan/ci.tsv

# Every step runs, and each is counted. The early run and the floorplan
# check need the placed database, so they fail unrun when the flow fails.
CI_STEPS := ci-signoff ci-eco-bench ci-flow ci-early ci-floorplan check-latency-rtl

ci:
	@passed=0; failed=0; placed=1; \
	for step in $(CI_STEPS); do \
	  if [ $$placed = 0 ] && { [ $$step = ci-early ] || [ $$step = ci-floorplan ]; }; then \
	    echo "=== CI step $$step failed: not run, because the flow failed"; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  echo "=== CI step $$step"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$step; then \
	    echo "=== CI step $$step passed"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "=== CI step $$step failed"; \
	    failed=$$((failed + 1)); \
	    if [ $$step = ci-flow ]; then placed=0; fi; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
