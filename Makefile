SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

.DEFAULT_GOAL := place

-include tools/synth.mk
-include tb/bench.mk
-include model/model.mk
include tools/pnr.mk

# LAYOUT STAGES
.PHONY: floorplan rules pins macros pdn place place-timing picture
floorplan: $(PNR_DIR)/1_floorplan.stamp
rules: $(PNR_DIR)/2_rules.stamp
pins: $(PNR_DIR)/3_pins.stamp
macros: $(PNR_DIR)/4_macros.stamp
pdn: $(PNR_DIR)/5_pdn.stamp
place: $(PNR_DIR)/6_place.stamp place-timing
place-timing: $(PNR_DIR)/6_place_func.stamp $(PNR_DIR)/6_place_shift.stamp
picture: $(PNR_DIR)/placed.png

# FLOORPLAN CHECK
.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(PNR_DIR)/6_place.stamp
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/6_place.def --settings flow/settings \
	  --interface doc/interface.rst --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-floorplan-selftest:
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/missing.def --settings flow/settings \
	    --interface doc/interface.rst --lef $(TECH_LEF); then \
	  echo "selftest: a missing DEF passed the check"; exit 1; \
	else \
	  echo "selftest: a missing DEF failed as expected"; \
	fi
	@for case in tests/cases/floorplan_*.def; do \
	  if $(PYTHON) scripts/check_floorplan.py --def $$case --settings flow/settings \
	      --interface doc/interface.rst --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS); then \
	    echo "selftest: $$case passed the check but must fail"; exit 1; \
	  else \
	    echo "selftest: $$case failed as expected"; \
	  fi; \
	done

# CI FLOW
# Synthesis through detailed placement, with the stage logs and the placed
# layout held to the floorplan and constraint rules.
.PHONY: ci-flow
ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-selftest check-log-selftest

# CONTINUOUS INTEGRATION
# The function checks of the sign-off on the RTL, the flow through detailed
# placement, equivalence of the placed netlist with the RTL, and the early
# sign-off of the placed layout's constraints and taps.
SIGNOFF_CONFIG = signoff/saramacca_lq.toml
SIGNOFF_JOBS ?= 8
CI_FUNCTION_CHECKS ?= lock,design,bench

.PHONY: ci ci-function ci-equivalence ci-early
ci: ci-function ci-flow ci-equivalence ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/ci/function

ci-equivalence: $(PNR_DIR)/6_place.stamp
	$(MAKE) eqcheck EQ_NETLIST=$(PNR_DIR)/6_place.v EQ_SCAN=stitched EQ_DIR=build/ci/eqcheck

ci-early: $(PNR_DIR)/6_place.stamp
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/6_place.def -j $(SIGNOFF_JOBS)
