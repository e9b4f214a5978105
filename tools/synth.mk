# SYNTHESIS
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/saramacca_lq.v
SDC_FUNC ?= constraints/saramacca_lq_func.sdc
SDC_SHIFT ?= constraints/saramacca_lq_shift.sdc
SLVT_LIMIT_PCT ?= 28

# DESIGN_JSON names another description of the design, such as the ECO's patched copy.
DESIGN_JSON ?= design.json
RTL_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# Slow corner, RVT first. The macros' Liberty comes last, since the first file sets the units.
# A configuration's settings (SYNTH_SETTINGS) may choose the flops' threshold, the leakage price and the adders.
SYNTH_VTS := RVT LVT SLVT
SYNTH_FLOP_VT ?= R
SYNTH_FREE_ADDERS ?= 1
SYNTH_LEAK_PRICE ?=
SYNTH_SETTINGS ?=
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LIBS += $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef

.PHONY: synth equivalence
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/synth.mk $(SYNTH_SETTINGS)
	@test -n "$(RTL_FILES)" || { echo "synthesis: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $@ $(SYNTH_DIR)/stages
	SYNTH_LIBS="$(strip $(SYNTH_LIBS))" SYNTH_LEFS="$(strip $(SYNTH_LEFS))" SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  SYNTH_FLOP_VT=$(SYNTH_FLOP_VT) SYNTH_FREE_ADDERS=$(SYNTH_FREE_ADDERS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  gatesyn tools/synth.tcl $(RTL_TOP) $@ $(SYNTH_DIR) $(SYNTH_DIR)/stages $(SDC_FUNC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; echo "synthesis failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# EQUIVALENCE
# EQ_NETLIST is proved against the RTL. Once the layout has stitched the chains, EQ_SCAN=stitched holds
# scan_en at 0 and takes scan_out off both sides.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_SCAN ?= unstitched
EQ_BUDGET_S ?= 3600
EQ_DIR ?= build/eqcheck

equivalence: $(EQ_NETLIST) $(DESIGN_JSON) $(RTL_FILES) tools/eqcheck/job.yaml.in tools/eqcheck/scan.yaml.in
	@test -n "$(RTL_FILES)" || { echo "equivalence: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(RTL_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(if $(filter stitched,$(EQ_SCAN)),--remove-port scan_out) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { cat $(EQ_DIR)/ref.log; echo "equivalence: the reference could not be written"; exit 1; }
	@test -s $(EQ_DIR)/in/ref.findings || { echo "equivalence: no findings from the reference"; exit 1; }
ifeq ($(EQ_SCAN),stitched)
	$(PYTHON) tools/eqcheck/hide_port.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
else
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
endif
	@if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages; else mkdir $(EQ_DIR)/in/stages; fi
	sed -e 's|@TOP@|$(RTL_TOP)|g' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
	  -e "s|@LIBERTY@|$(shell echo $(SYNTH_LIBS) | sed 's/ /, /g')|" tools/eqcheck/job.yaml.in > $(EQ_DIR)/job.yaml
	@# Where the RTL leaves a value open (x, z, undriven, full_case, parallel_case), the netlist may take any value there.
	@if grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then \
	  echo "equivalence: the RTL leaves the values above open, so the job takes golden_x: dont_care"; \
	  sed -i 's/^golden_x: free$$/golden_x: dont_care/' $(EQ_DIR)/job.yaml; fi
ifeq ($(EQ_SCAN),stitched)
	cat tools/eqcheck/scan.yaml.in >> $(EQ_DIR)/job.yaml
endif
	@cd "$$(realpath $(EQ_DIR))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
	@grep -h "Verdict" $(EQ_DIR)/eqcheck.out || tail -n 20 $(EQ_DIR)/eqcheck.out
	@code=$$(cat $(EQ_DIR)/exit_code); if [ "$$code" != 0 ]; then \
	  echo "EQUIVALENCE FAILED: eqcheck exited $$code on $(EQ_NETLIST), see $(EQ_DIR)/eqcheck.out"; exit 1; fi
	@echo "equivalence proved: $(EQ_NETLIST) equals the RTL"
