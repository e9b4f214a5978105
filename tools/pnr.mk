# PLACE AND ROUTE
# laypnr runs the flow's OpenROAD scripts; openroad itself draws the pictures,
# since laypnr has no image writer and cannot hand its .odb to openroad.

PNR_TOOL ?= laypnr
# Runs repeat exactly only at one thread count, which the stage stamps record.
PNR_THREADS ?= 8
export PNR_THREADS
PICTURE_TOOL ?= openroad
PYTHON ?= python3

PNR_DIR ?= build/pnr
PNR_LOG_DIR := $(PNR_DIR)/logs
PNR_REPORT_DIR := $(PNR_DIR)/reports

# SETTINGS names the layout settings of a configuration, such as the 1.0 GHz grade's.
SETTINGS ?= flow/settings
include $(SETTINGS)

# One Liberty file a group, threshold and corner; the oldest release where the
# kit ships two (SIMPLE at FF).
corner_libs = $(foreach vt,$(LIB_VTS),$(foreach group,$(LIB_GROUPS),$(firstword $(sort \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))))
LIB_FILES = $(call corner_libs,$(CORNER))
LIB_FILES_SS = $(call corner_libs,SS)
LIB_FILES_TT = $(call corner_libs,TT)
LIB_FILES_FF = $(call corner_libs,FF)

NETLIST ?= $(SYNTH_DIR)/saramacca_lq.v
SDC_FUNC ?= constraints/saramacca_lq_func.sdc
SDC_SHIFT ?= constraints/saramacca_lq_shift.sdc

export FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIB_FILES MACRO_LIBS
export LIB_FILES_SS LIB_FILES_TT LIB_FILES_FF
export SITE TRACKS_TCL RC_TCL TOP NETLIST
export CORE_ROWS CORE_SITES CORE_MARGIN SCAN_ENABLE_PORT
export PAD_SITES PAD_MIN_SIGNAL_PINS BLOCKED_TRACK_LAYERS BLOCKED_TRACK_EVERY CLOCK_TRUNK_LAYERS
export SOUTH_PIN_LAYER WEST_PIN_LAYER SOUTH_PIN_PITCH_TRACKS WEST_PIN_PITCH_TRACKS SOUTH_ORDER WEST_ORDER
export MACRO_PAIRS MACRO_CHANNEL MACRO_MIN_GAP MACRO_HALO TAP_MASTER TAP_DISTANCE
export RAIL_WIDTH M5_STRAP_WIDTH M5_STRAP_PITCH M8_STRAP_WIDTH M8_STRAP_PITCH M9_STRAP_WIDTH M9_STRAP_PITCH CUT_PITCH_M8_M9 CUT_PITCH_M5_M8
export PORT_BUFFER PLACE_DENSITY_MARGIN SCAN_CHAINS RESET_PORTS SIGNAL_LAYERS SCAN_ENABLE_FANOUT
export CLOCK_PORTS CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_WIRE_LAYER CLOCK_TREE_SKEW
export MACRO_CLOCK_LEAD MACRO_CLOCK_LEAD_TOLERANCE MACRO_CLOCK_LEAD_MIN MACRO_CLOCK_LEAD_MAX MACRO_LEAD_HOLD_MARGIN MACRO_TAP_TRIALS MACRO_TAP_BUFFER MACRO_TAP_DELAY MACRO_TAP_DISTANCE_WEIGHT
export CLOCK_STRAP_CLEARANCE
export SETUP_MARGIN HOLD_MARGIN RCX_RULES FILL_CELLS ROUTE_SETUP_LIMIT ROUTE_HOLD_LIMIT ECO_ROUNDS ECO_HOLD_CELL ECO_SETUP_MARGIN ECO_HOLD_MARGIN
export TRUNK_ACCESS_UM
export SPARE_CELLS SPARE_TIE SPARE_GRID_COLUMNS SPARE_GRID_ROWS SPARE_UNITS SPARE_SEARCH SPARE_CLOCK_RADIUS SPARE_DISTANCE SPARE_COVER_MARGIN
export MACRO_CLOCK_LEAD_BOUND SCAN_SYNC_DEPTH SCAN_KEEP
export FLOW_DIR := $(CURDIR)/flow
export RESULTS_DIR := $(abspath $(PNR_DIR))
export REPORTS_DIR := $(abspath $(PNR_REPORT_DIR))
export SDC_FILE := $(SDC_FUNC)

comma := ,
PNR_RUN = $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit

# Each stage: checkpoint name, script, settings sections, extra inputs, and
# the environment of stages that time more than one corner.
HOLD_ENV = env TIMING_CORNERS="$(HOLD_CORNERS)"
ROUTE_HOOK = tools/hooks/trunk_layers.tcl
ROUTE_ENV = $(HOLD_ENV) PRE_GLOBAL_ROUTE_TCL=$(ROUTE_HOOK)

# A sub-make that checks or collects the views of a finished layout
# (LAYOUT_FIXED=1, such as the ECO's) takes its checkpoints as they are and
# has no stage rules, so that it can never run a stage in that layout's
# folder.
ifndef LAYOUT_FIXED
define pnr_stage
$(PNR_DIR)/$(1).stamp: $(5) FORCE
	@mkdir -p $(PNR_LOG_DIR) $(PNR_REPORT_DIR)
	$(PYTHON) scripts/stamp.py --stamp $$@ --log $(PNR_LOG_DIR)/$(1).log \
	  --inputs flow/$(2).tcl flow/stage.tcl flow/kit.tcl $(3) $(5) \
	  --settings $(SETTINGS):KIT,$(4) --env PNR_THREADS \
	  --outputs $(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def \
	  -- $(6) $(PNR_RUN) flow/$(2).tcl
	@$(PYTHON) scripts/check_log.py --rules tools/pnr_log_rules --stage $(2) $(PNR_LOG_DIR)/$(1).log
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,flow/scan.tcl,FLOORPLAN,$(NETLIST)))
$(eval $(call pnr_stage,2_rules,rules,,RULES,$(PNR_DIR)/1_floorplan.stamp))
$(eval $(call pnr_stage,3_pins,pins,,PINS,$(PNR_DIR)/2_rules.stamp))
$(eval $(call pnr_stage,4_macros,macros,,MACROS,$(PNR_DIR)/3_pins.stamp))
$(eval $(call pnr_stage,5_pdn,pdn,,PDN,$(PNR_DIR)/4_macros.stamp))
$(eval $(call pnr_stage,6_place,place,flow/scan.tcl flow/spares.tcl flow/repair.tcl $(SDC_FUNC),PLACE,$(PNR_DIR)/5_pdn.stamp))
$(eval $(call pnr_stage,7_cts,cts,flow/repair.tcl $(SDC_FUNC),CTS,$(PNR_DIR)/6_place.stamp,$(HOLD_ENV)))
$(eval $(call pnr_stage,8_route,route,flow/repair.tcl $(ROUTE_HOOK) $(SDC_FUNC),CTS$(comma)ROUTE,$(PNR_DIR)/7_cts.stamp,$(ROUTE_ENV)))
$(eval $(call pnr_stage,9_eco,eco,flow/repair.tcl $(ROUTE_HOOK) $(SDC_FUNC),CTS$(comma)ROUTE$(comma)ECO,$(PNR_DIR)/8_route.stamp,$(ROUTE_ENV)))

# Final views of the ECO checkpoint.
$(PNR_DIR)/final.stamp: $(PNR_DIR)/9_eco.stamp FORCE
	$(PYTHON) scripts/stamp.py --stamp $@ --log $(PNR_LOG_DIR)/final.log \
	  --inputs flow/finish.tcl flow/stage.tcl flow/kit.tcl flow/repair.tcl $(SDC_FUNC) $< \
	  --settings $(SETTINGS):KIT,CTS,ROUTE --env PNR_THREADS \
	  --outputs $(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef \
	  -- $(HOLD_ENV) $(PNR_RUN) flow/finish.tcl
	@$(PYTHON) scripts/check_log.py --rules tools/pnr_log_rules --stage finish $(PNR_LOG_DIR)/final.log

# Timing of the placed block in each mode, in sessions of their own.
$(PNR_DIR)/6_place_%.stamp: $(PNR_DIR)/6_place.stamp FORCE
	$(PYTHON) scripts/stamp.py --stamp $@ --log $(PNR_LOG_DIR)/6_place_$*.log \
	  --inputs flow/timing.tcl flow/stage.tcl flow/kit.tcl $(SDC_$(shell echo $* | tr a-z A-Z)) $< \
	  --settings $(SETTINGS):KIT --env PNR_THREADS \
	  --outputs $(PNR_REPORT_DIR)/6_place_$*.rpt \
	  -- env MODE=$* CHECKPOINT=6_place SDC_FILE=$(SDC_$(shell echo $* | tr a-z A-Z)) $(PNR_RUN) flow/timing.tcl
	@$(PYTHON) scripts/check_log.py --rules tools/pnr_log_rules --stage timing $(PNR_LOG_DIR)/6_place_$*.log
endif

# Timing of a checkpoint behind the tree, by mode and corner, in sessions of
# their own: make stage-timing STAGE=9_eco PARASITICS=routed.
STAGE ?= 9_eco
PARASITICS ?= routed
TIMING_MODES ?= func shift
TIMING_REPORT_CORNERS ?= SS TT FF

.PHONY: stage-timing
stage-timing:
	@mkdir -p $(PNR_LOG_DIR) $(PNR_REPORT_DIR)
	@for mode in $(TIMING_MODES); do for corner in $(TIMING_REPORT_CORNERS); do \
	  sdc=$$( [ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT) ); \
	  libs=$$( case $$corner in SS) echo "$(LIB_FILES_SS)";; TT) echo "$(LIB_FILES_TT)";; FF) echo "$(LIB_FILES_FF)";; esac ); \
	  env MODE=$$mode CORNER=$$corner CHECKPOINT=$(STAGE) PARASITICS=$(PARASITICS) TREE=1 SDC_FILE=$$sdc \
	    LIB_FILES="$$libs" $(PNR_RUN) flow/timing.tcl > $(PNR_LOG_DIR)/$(STAGE)_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(PNR_LOG_DIR)/$(STAGE)_$${mode}_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/check_log.py --rules tools/pnr_log_rules --stage timing $(PNR_LOG_DIR)/$(STAGE)_$${mode}_$$corner.log > /dev/null \
	    || echo "$(STAGE) $$mode $$corner: see $(PNR_LOG_DIR)/$(STAGE)_$${mode}_$$corner.log"; \
	  echo "$(STAGE) $$mode $$corner: $$(head -n 4 $(PNR_REPORT_DIR)/$(STAGE)_$${mode}_$$corner.rpt | tr '\n' ' ')"; \
	done; done

$(PNR_DIR)/placed.png: $(PNR_DIR)/6_place.stamp flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PNR_DIR)/6_place.def IMAGE_FILE=$@ \
	  $(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(PNR_LOG_DIR)/picture.log 2>&1

$(PNR_DIR)/routed.png: $(PNR_DIR)/final.stamp flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PNR_DIR)/final.def IMAGE_FILE=$@ \
	  $(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(PNR_LOG_DIR)/routed_picture.log 2>&1

.PHONY: FORCE
FORCE:

# The log rules must reject a run whose constraints match nothing and leave
# endpoints unconstrained (an excerpt of such a run).
.PHONY: check-log-selftest
check-log-selftest:
	@for case in tools/tests/unmatched_sdc.txt tools/tests/one_unconstrained.txt; do \
	  if $(PYTHON) scripts/check_log.py --rules tools/pnr_log_rules --stage timing $$case; then \
	    echo "selftest: the log rules passed $$case"; exit 1; \
	  else \
	    echo "selftest: $$case failed as expected"; \
	  fi; \
	done

# Any script against the checkpoints, for inspection.
.PHONY: pnr-script
pnr-script:
	$(PNR_RUN) $(SCRIPT)

# Hand-off views of the final checkpoint: the abstract, and one timing model
# a corner in a session of its own with that corner's library alone. They
# need few threads, and their stamps record the count in the command.
VIEW_DIR := $(PNR_DIR)/views
VIEW_CORNERS ?= SS TT FF
VIEW_THREADS ?= 4
VIEW_RUN = $(PNR_TOOL) -threads $(VIEW_THREADS) -no_init -exit

$(VIEW_DIR)/abstract.stamp: $(PNR_DIR)/final.stamp FORCE
	@mkdir -p $(VIEW_DIR) $(PNR_LOG_DIR)
	$(PYTHON) scripts/stamp.py --stamp $@ --log $(PNR_LOG_DIR)/views_abstract.log \
	  --inputs flow/abstract.tcl flow/stage.tcl flow/kit.tcl $< \
	  --settings $(SETTINGS):KIT,RULES \
	  --outputs $(VIEW_DIR)/$(TOP).lef \
	  -- $(VIEW_RUN) flow/abstract.tcl
	@$(PYTHON) scripts/check_log.py --rules tools/pnr_log_rules --stage views $(PNR_LOG_DIR)/views_abstract.log

$(VIEW_DIR)/timing_%.stamp: $(PNR_DIR)/final.stamp FORCE
	@mkdir -p $(VIEW_DIR) $(PNR_LOG_DIR)
	$(PYTHON) scripts/stamp.py --stamp $@ --log $(PNR_LOG_DIR)/views_timing_$*.log \
	  --inputs flow/timing_model.tcl flow/stage.tcl flow/kit.tcl $(SDC_FUNC) $< \
	  --settings $(SETTINGS):KIT \
	  --outputs $(VIEW_DIR)/$(TOP)_$(shell echo $* | tr A-Z a-z).lib \
	  -- env CORNER=$* LIB_FILES="$(LIB_FILES_$*)" $(VIEW_RUN) flow/timing_model.tcl
	@$(PYTHON) scripts/check_log.py --rules tools/pnr_log_rules --stage views $(PNR_LOG_DIR)/views_timing_$*.log

# Stand-alone constraints of each mode for the chip. Every view corner is
# loaded in the one session, so that a single register clock pin can stand
# for the mean clock arrival at each of them.
HANDOFF_MODES ?= func shift

$(VIEW_DIR)/sdc_%.stamp: $(PNR_DIR)/final.stamp FORCE
	@mkdir -p $(VIEW_DIR) $(PNR_LOG_DIR)
	$(PYTHON) scripts/stamp.py --stamp $@ --log $(PNR_LOG_DIR)/views_sdc_$*.log \
	  --inputs flow/handoff_sdc.tcl flow/stage.tcl flow/kit.tcl $(SDC_$(shell echo $* | tr a-z A-Z)) $< \
	  --settings $(SETTINGS):KIT \
	  --outputs $(VIEW_DIR)/$(TOP)_$*.sdc \
	  -- env MODE=$* SDC_FILE=$(SDC_$(shell echo $* | tr a-z A-Z)) TIMING_CORNERS="$(VIEW_CORNERS)" \
	  $(VIEW_RUN) flow/handoff_sdc.tcl
	@$(PYTHON) scripts/check_log.py --rules tools/pnr_log_rules --stage views $(PNR_LOG_DIR)/views_sdc_$*.log

# Fresh timer sessions on the final netlist and SPEF, one mode and corner
# each, for the check of the hand-off constraints. Arguments: report name,
# mode, corner, constraints, their prerequisite and extra environment.
HANDOFF_CHECK_DIR := $(PNR_REPORT_DIR)/handoff_sdc
HANDOFF_CHECK_CORNERS ?= SS TT FF
SDC_TIMING_THREADS ?= 4
SDC_TIMING_RUN ?= $(PNR_TOOL) -threads $(SDC_TIMING_THREADS) -no_init -exit
upper = $(shell echo $(1) | tr a-z A-Z)

define sdc_timing_session
$(HANDOFF_CHECK_DIR)/$(1).rpt: $(5) scripts/sdc_timing.tcl $(PNR_DIR)/final.stamp
	@mkdir -p $(HANDOFF_CHECK_DIR) $(PNR_LOG_DIR)
	@rm -f $$@
	@echo "sdc_timing: $(2) at $(3) with $(4)"
	@NETLIST_FILE=$(PNR_DIR)/final.v SPEF_FILE=$(PNR_DIR)/final.spef SDC_FILE=$(4) MODE=$(2) CORNER=$(3) \
	  LIB_FILES="$(LIB_FILES_$(3))" REPORT=$$@ $(6) $(SDC_TIMING_RUN) scripts/sdc_timing.tcl \
	  > $(PNR_LOG_DIR)/sdc_timing_$(1).log 2>&1 || { tail -n 5 $(PNR_LOG_DIR)/sdc_timing_$(1).log; exit 1; }
endef

# The flow's constraints take their budget reference from the built tree.
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
  $(eval $(call sdc_timing_session,source_$(mode)_$(corner),$(mode),$(corner),$(SDC_$(call upper,$(mode))), \
    $(SDC_$(call upper,$(mode))),TREE=1)) \
  $(eval $(call sdc_timing_session,handoff_$(mode)_$(corner),$(mode),$(corner),$(VIEW_DIR)/$(TOP)_$(mode).sdc, \
    $(VIEW_DIR)/sdc_$(mode).stamp,))))

$(eval $(call sdc_timing_session,no_reference_func_SS,func,SS,tests/cases/handoff_sdc_no_reference.sdc, \
  tests/cases/handoff_sdc_no_reference.sdc,))
