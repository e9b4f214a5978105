SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_GDS ?= $(or $(PYTHON_EXE),python3)

.DEFAULT_GOAL := place

-include tools/synth.mk
-include tb/bench.mk
-include tools/sim.mk
-include model/model.mk
include tools/pnr.mk
-include tools/dft.mk

# LAYOUT STAGES
.PHONY: floorplan rules pins macros pdn place place-timing picture cts route eco final gds
floorplan: $(PNR_DIR)/1_floorplan.stamp
rules: $(PNR_DIR)/2_rules.stamp
pins: $(PNR_DIR)/3_pins.stamp
macros: $(PNR_DIR)/4_macros.stamp
pdn: $(PNR_DIR)/5_pdn.stamp
place: $(PNR_DIR)/6_place.stamp place-timing
place-timing: $(PNR_DIR)/6_place_func.stamp $(PNR_DIR)/6_place_shift.stamp
picture: $(PNR_DIR)/placed.png $(PNR_DIR)/routed.png
cts: $(PNR_DIR)/7_cts.stamp
route: $(PNR_DIR)/8_route.stamp
eco: $(PNR_DIR)/9_eco.stamp
final: $(PNR_DIR)/final.stamp
gds: $(PNR_DIR)/final.gds

# The register-file macros have no layout in the kit and stay empty cells.
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.stamp scripts/merge_gds.py
	$(PYTHON_GDS) scripts/merge_gds.py --def $(PNR_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(PNR_LOG_DIR)/gds.log 2>&1 || { tail -n 20 $(PNR_LOG_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PNR_LOG_DIR)/gds.log

# HAND-OFF VIEWS
# The abstract must leave every reserved M6 and M7 track open, and each
# faster corner's model must give earlier clock-to-output.
VIEW_CHECK_ARGS = --tech $(TECH_LEF) --layers $(BLOCKED_TRACK_LAYERS) --every $(BLOCKED_TRACK_EVERY)
VIEW_ARC_ARGS = --clock clk --output rob_flush_valid --input 'wb0_data[0]'

.PHONY: views check-views check-views-selftest
views: $(VIEW_DIR)/abstract.stamp $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/timing_$(corner).stamp)
	$(MAKE) check-views

check-views:
	$(PYTHON) scripts/check_abstract.py --lef $(VIEW_DIR)/$(TOP).lef --def $(PNR_DIR)/final.def $(VIEW_CHECK_ARGS)
	$(PYTHON) scripts/check_timing_views.py $(VIEW_ARC_ARGS) \
	  $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEW_DIR)/$(TOP)_$(shell echo $(corner) | tr A-Z a-z).lib)

check-views-selftest:
	@for case in tests/cases/abstract_full_m6.lef tests/cases/missing.lef; do \
	  if $(PYTHON) scripts/check_abstract.py --lef $$case --def tests/cases/abstract_tracks.def $(VIEW_CHECK_ARGS) > /dev/null; then \
	    echo "selftest: $$case passed the abstract check but must fail"; exit 1; \
	  else \
	    echo "selftest: $$case failed the abstract check as expected"; \
	  fi; \
	done
	@for case in tests/cases/timing_view_ff_slow.lib tests/cases/missing.lib; do \
	  if $(PYTHON) scripts/check_timing_views.py $(VIEW_ARC_ARGS) SS=tests/cases/timing_view_ss.lib FF=$$case > /dev/null; then \
	    echo "selftest: $$case passed the timing view check but must fail"; exit 1; \
	  else \
	    echo "selftest: $$case failed the timing view check as expected"; \
	  fi; \
	done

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

# OWN CHECKS OF THE ROUTED BLOCK
# Each check fails when it cannot run, and each has a selftest on a bad input
# from tests/cases that must fail.
CHECK_TOOL ?= openroad
CHECK_RUN = $(CHECK_TOOL) -no_init -no_splash -exit
CLOCK_CORNERS = SS TT FF
CLOCK_SKEW_PS = 80
CLOCK_INSERTION_PS = 350
LEF_FILES = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: checks check-clock check-utilization check-vt-mix check-rules
.PHONY: checks-selftest check-clock-selftest check-utilization-selftest check-vt-mix-selftest check-rules-selftest
checks: check-clock check-utilization check-vt-mix check-rules
checks-selftest: check-clock-selftest check-utilization-selftest check-vt-mix-selftest check-rules-selftest \
  check-views-selftest

$(PNR_REPORT_DIR)/clock_%.rpt: $(PNR_DIR)/final.stamp scripts/clock_report.tcl
	@rm -f $@
	DEF_FILE=$(PNR_DIR)/final.def SPEF_FILE=$(PNR_DIR)/final.spef SDC_FILE=$(SDC_FUNC) CORNER=$* \
	  LIB_FILES="$(LIB_FILES_$*)" REPORT=$@ $(CHECK_RUN) scripts/clock_report.tcl > $(PNR_LOG_DIR)/clock_$*.log 2>&1 \
	  || { tail -n 5 $(PNR_LOG_DIR)/clock_$*.log; exit 1; }

check-clock: $(foreach corner,$(CLOCK_CORNERS),$(PNR_REPORT_DIR)/clock_$(corner).rpt)
	$(PYTHON) scripts/check_clock.py --clocks $(CLOCK_PORTS) --corners $(CLOCK_CORNERS) \
	  --skew $(CLOCK_SKEW_PS) --insertion $(CLOCK_INSERTION_PS) $^

check-clock-selftest:
	@for case in tests/cases/clock_skew_over.rpt tests/cases/clock_unparsed.rpt tests/cases/missing.rpt; do \
	  if $(PYTHON) scripts/check_clock.py --clocks $(CLOCK_PORTS) --corners $(CLOCK_CORNERS) \
	      --skew $(CLOCK_SKEW_PS) --insertion $(CLOCK_INSERTION_PS) $$case > /dev/null; then \
	    echo "selftest: $$case passed the clock check but must fail"; exit 1; \
	  else \
	    echo "selftest: $$case failed the clock check as expected"; \
	  fi; \
	done

check-utilization: $(PNR_DIR)/final.stamp
	$(PYTHON) scripts/check_utilization.py --def $(PNR_DIR)/final.def --settings flow/settings --lef $(LEF_FILES)

check-utilization-selftest:
	@for case in tests/cases/utilization_full.def tests/cases/utilization_outline.def tests/cases/missing.def; do \
	  if $(PYTHON) scripts/check_utilization.py --def $$case --settings flow/settings --lef $(LEF_FILES) > /dev/null; then \
	    echo "selftest: $$case passed the utilization check but must fail"; exit 1; \
	  else \
	    echo "selftest: $$case failed the utilization check as expected"; \
	  fi; \
	done

VT_MIX_ARGS = --macros fakeregfile_64x64 fakeregfile_128x64 --slvt-limit $(SLVT_LIMIT_PCT)

check-vt-mix: $(PNR_DIR)/final.stamp
	$(PYTHON) scripts/check_vt_mix.py --netlist $(PNR_DIR)/final.v $(VT_MIX_ARGS)

check-vt-mix-selftest:
	@for case in tests/cases/vt_mix_slvt.v tests/cases/vt_mix_unknown.v tests/cases/missing.v; do \
	  if $(PYTHON) scripts/check_vt_mix.py --netlist $$case $(VT_MIX_ARGS) > /dev/null; then \
	    echo "selftest: $$case passed the threshold check but must fail"; exit 1; \
	  else \
	    echo "selftest: $$case failed the threshold check as expected"; \
	  fi; \
	done

RULES_ENV = LIB_FILES="$(LIB_FILES)" CLOCK_TRUNK_LAYERS=$(CLOCK_TRUNK_LAYERS) TRUNK_ACCESS_UM=$(TRUNK_ACCESS_UM)

check-rules: $(PNR_DIR)/final.stamp
	$(RULES_ENV) DEF_FILE=$(PNR_DIR)/final.def $(CHECK_RUN) scripts/check_rules.tcl > $(PNR_LOG_DIR)/check_rules.log 2>&1; \
	  status=$$?; grep "^check_rules:" $(PNR_LOG_DIR)/check_rules.log | tail -n 30; exit $$status

check-rules-selftest:
	@for case in tests/cases/rules_bad.def tests/cases/missing.def; do \
	  if $(RULES_ENV) DEF_FILE=$$case $(CHECK_RUN) scripts/check_rules.tcl > /dev/null 2>&1; then \
	    echo "selftest: $$case passed the rules check but must fail"; exit 1; \
	  else \
	    echo "selftest: $$case failed the rules check as expected"; \
	  fi; \
	done

# SIGN-OFF
# The whole sign-off run takes 20 to 30 minutes and up to 36 GB, so it gets
# four jobs and a folder of its own; the own checks follow it.
SIGNOFF_FULL_JOBS ?= 4
SIGNOFF_DIR ?= build/signoff/full

.PHONY: signoff
signoff:
	$(MAKE) synth
	$(MAKE) gds views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) --out $(SIGNOFF_DIR) > $(PNR_LOG_DIR)/signoff.log 2>&1; \
	  status=$$?; tail -n 40 $(PNR_LOG_DIR)/signoff.log; \
	  $(MAKE) -k checks checks-selftest scan-shift-selftest xcheck xcheck-selftest || status=1; \
	  $(MAKE) scan-shift SCAN_NETLIST=$(PNR_DIR)/final.v || status=1; exit $$status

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
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-equivalence ci-early
ci: ci-function ci-flow ci-equivalence ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/ci/function

ci-equivalence: $(PNR_DIR)/6_place.stamp
	$(MAKE) equivalence EQ_NETLIST=$(PNR_DIR)/6_place.v EQ_SCAN=stitched EQ_DIR=build/ci/equivalence

ci-early: $(PNR_DIR)/6_place.stamp
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/6_place.def -j $(SIGNOFF_JOBS)
