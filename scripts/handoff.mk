# ----------------------------------------------------------------------------
# handoff.mk  Views handed to chip integration
# ----------------------------------------------------------------------------

SHELL := /bin/bash

HANDOFF         ?= build/handoff
HANDOFF_CHANGE  ?= none, release 1.0

# Release 1.1 adds an early library of each corner for hold at the top.
HANDOFF_EARLY_LIBS ?=
HANDOFF_CORNERS := slow fast
HANDOFF_MODES   := func shift
RUN             ?= unrecorded

.PHONY: handoff check-views

# ----------------------------------------------------------------------------
# Hand-off set
# ----------------------------------------------------------------------------

# The Liberty views and the LEF come from make views, which runs again when
# they are missing or older than the final database.
handoff:
	@for input in 6_final.odb 6_final.spef 6_final.gds; do \
	  test -f $(RESULTS)/$$input || { echo "make handoff: no $(RESULTS)/$$input"; exit 1; }; \
	done
	for view in psf_slow.lib psf_fast.lib psf.lef; do \
	  if [ ! $(RESULTS)/$$view -nt $(RESULTS)/6_final.odb ]; then $(MAKE) --no-print-directory views; break; fi; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)

# Netlists, pin order and constraints
	PSF_HANDOFF=$(CURDIR)/$(HANDOFF) PSF_HANDOFF_STEP=netlist \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_netlist CORNERS=slow
	PSF_PIN_ORDER_ODB=$(RESULTS)/6_final.odb PSF_PIN_ORDER=$(CURDIR)/$(HANDOFF)/psf_pin_order.csv \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pin_order.tcl RUN_LOG_NAME_STEM=handoff_pin_order
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    PSF_HANDOFF=$(CURDIR)/$(HANDOFF) PSF_HANDOFF_STEP=sdc PSF_HANDOFF_MODE=$$mode \
	      $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner CORNERS=$$corner; \
	  done; \
	done

# Layout, abstract, timing models and parasitics
	cp $(RESULTS)/6_final.gds $(HANDOFF)/psf.gds
	cp $(RESULTS)/psf.lef $(RESULTS)/psf_slow.lib $(RESULTS)/psf_fast.lib $(addprefix $(RESULTS)/,$(HANDOFF_EARLY_LIBS)) $(HANDOFF)/
	cp $(RESULTS)/6_final.spef $(HANDOFF)/psf.spef

# Manifest
	pvt() { awk -F'[:;]' '/nom_voltage/ { v = $$2 } /nom_temperature/ { t = $$2 } END { printf "%g V, %g C", v, t }' $$1; }; \
	commit=$$(git rev-parse --short HEAD); \
	if [ -n "$$(git status --porcelain)" ]; then commit="$$commit, dirty"; fi; \
	{ \
	  echo "psf hand-off views"; \
	  echo ""; \
	  echo "Variant   $(FLOW_VARIANT)"; \
	  echo "Commit    $$commit"; \
	  echo "Run       $(RUN)"; \
	  echo "Change    $(HANDOFF_CHANGE)"; \
	  echo "Database  $(patsubst $(CURDIR)/%,%,$(RESULTS))/6_final.odb"; \
	  echo ""; \
	  printf '%-22s %-44s %s\n' File View "Corner or mode"; \
	  printf '%-22s %-44s %s\n' psf.gds "Layout" ""; \
	  printf '%-22s %-44s %s\n' psf.lef "Abstract: outline, pins, blockages" ""; \
	  printf '%-22s %-44s %s\n' psf.v "Netlist, scan stitched, logic cells only" ""; \
	  printf '%-22s %-44s %s\n' psf_physical.v "Netlist with taps, fillers, decaps, supply" ""; \
	  printf '%-22s %-44s %s\n' psf_slow.lib "Timing model" "SS, $$(pvt $(HANDOFF)/psf_slow.lib)"; \
	  printf '%-22s %-44s %s\n' psf_fast.lib "Timing model" "FF, $$(pvt $(HANDOFF)/psf_fast.lib)"; \
	  for lib in $(HANDOFF_EARLY_LIBS); do \
	    case $$lib in *slow*) corner=SS;; *) corner=FF;; esac; \
	    printf '%-22s %-44s %s\n' $$lib "Timing model, early arcs for hold" "$$corner, $$(pvt $(HANDOFF)/$$lib)"; \
	  done; \
	  printf '%-22s %-44s %s\n' psf.spef "Parasitics" "SS, TT and FF"; \
	  for mode in $(HANDOFF_MODES); do \
	    printf '%-22s %-44s %s\n' psf_$${mode}_slow.sdc "Constraints" "$$mode at SS"; \
	    printf '%-22s %-44s %s\n' psf_$${mode}_fast.sdc "Constraints" "$$mode at FF"; \
	  done; \
	  printf '%-22s %-44s %s\n' psf_pin_order.csv "Pin order" ""; \
	  echo ""; \
	  echo "Notes"; \
	  echo ""; \
	  echo "ASAP7 has one set of extraction rules, so one extraction serves every"; \
	  echo "corner, as in sign-off: SS with maximum RC, TT, and FF with minimum RC."; \
	  echo ""; \
	  echo "fakeram_256x64 has a typical Liberty model only. The SS and FF models"; \
	  echo "time the SRAM with it under a 10% derate, so their arcs through the"; \
	  echo "SRAMs are estimates, and so is every power figure of the block."; \
	  echo ""; \
	  echo "Each constraint file counts its port delays from the register whose clock"; \
	  echo "arrival is nearest the mean at its corner (-reference_pin), as sign-off"; \
	  echo "reads the mode constraints. The register may differ between corners."; \
	  echo ""; \
	  echo "The kit's clock gate model passes no rising edge through a gate held"; \
	  echo "open, so in shift mode OpenSTA leaves the gated registers unclocked."; \
	  echo "The constraints were resolved with that arc condition removed from a"; \
	  echo "copy of the model, as in sign-off, and shift mode needs the same copy."; \
	  echo ""; \
	  echo "The timing models name their libraries psf_slow and psf_fast and their"; \
	  echo "cell psf. They list VDD and VSS as input pins without arcs."; \
	  if [ -n "$(HANDOFF_EARLY_LIBS)" ]; then \
	    echo ""; \
	    echo "Each corner has a late library (psf_slow.lib, psf_fast.lib), whose output"; \
	    echo "arcs are not earlier than the block's late arrival, and an early one"; \
	    echo "(psf_slow_min.lib, psf_fast_min.lib), whose output arcs are not later than"; \
	    echo "its early arrival. Read the first with read_liberty -max and the second"; \
	    echo "with -min. A top that reads the late library alone times hold with late"; \
	    echo "arcs. The area of both is the die outline."; \
	  fi; \
	} > $(HANDOFF)/psf_manifest.txt
	@echo "make handoff: $(HANDOFF) holds $$(ls $(HANDOFF) | wc -l) files of variant $(FLOW_VARIANT)"

# ----------------------------------------------------------------------------
# View agreement
# ----------------------------------------------------------------------------

check-views:
	python3 scripts/check_views.py $(HANDOFF) --config flow/config.mk $(VIEWS_ARGS)
