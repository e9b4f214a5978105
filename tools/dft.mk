# SCAN SHIFT AND X CHECK UNDER POPPY

POPPY ?= poppy
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PNR_DIR ?= build/pnr
DFT_DIR ?= build/dft
DFT_THREADS ?= 4
DFT_SEED ?= 1
DFT_RUN = $(POPPY) sim --seed $(DFT_SEED) --threads $(DFT_THREADS) --build-threads $(DFT_THREADS)

DFT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DFT_CELLS := $(addprefix $(DFT_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
DFT_MACROS := tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_128x64.v
DFT_RTL := rtl/lq_pkg.sv $(filter-out rtl/lq_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# NETLIST is taken only from the command line, since the layout's include
# gives it another meaning.
DFT_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(PNR_DIR)/6_place.v)
SCAN_NETLIST ?= $(DFT_NETLIST)
SCAN_REPORT ?= $(PNR_DIR)/reports/scan_chains.txt
SCAN_SELFTEST_SWAP ?= 3 4
XCHECK_NETLIST ?= $(DFT_NETLIST)
XCHECK_RTL_FILES ?= $(DFT_RTL)

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-rtl xcheck-netlist xcheck-selftest

# File list of one netlist run: $(1) folder, $(2) netlist, $(3) testbench.
# The kit models only RVT cells, so LVT and SLVT cells get alias modules.
define dft_netlist_list
	@mkdir -p $(1)
	@test -f $(2) || { echo "no netlist $(2)"; exit 1; }
	$(PYTHON) scripts/vt_cell_models.py --netlist $(2) --models $(DFT_CELLS) --out $(1)/vt_cells.v
	@{ for file in $(DFT_CELLS) $(1)/vt_cells.v; do echo "-v $$file"; done; \
	  for file in $(DFT_MACROS) $(2) $(3); do echo $$file; done; } > $(1)/files.f
endef

# SCAN SHIFT
# Chain lengths come from the layout's chain report, and the run must print
# SCAN PASS.
scan-shift:
	$(call dft_netlist_list,$(DFT_DIR)/scan,$(SCAN_NETLIST),tests/scan/scan_shift_tb.sv)
	$(PYTHON) scripts/scan_chains.py --report $(SCAN_REPORT) --plusargs $(DFT_DIR)/scan/chains.args
	@start=$$(date +%s.%N); \
	$(DFT_RUN) -f $(DFT_DIR)/scan/files.f -f $(DFT_DIR)/scan/chains.args --top scan_shift_tb -nospecify \
	  --cache $(DFT_DIR)/scan/cache > $(DFT_DIR)/scan/scan_shift.log 2>&1; status=$$?; \
	printf "scan-shift on %s: %.1f s\n" $(SCAN_NETLIST) $$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep "^chain\|steps on each chain\|SCAN" $(DFT_DIR)/scan/scan_shift.log; \
	[ $$status -eq 0 ] && grep -q "^SCAN PASS$$" $(DFT_DIR)/scan/scan_shift.log \
	  && ! grep -q "SCAN FAIL" $(DFT_DIR)/scan/scan_shift.log \
	  || { echo "scan-shift FAIL ($(DFT_DIR)/scan/scan_shift.log)"; exit 1; }

# Two chains that cross at their first cells, a chain that bypasses its first
# cell, a missing report and an unparsed one must each fail.
SCAN_SELFTEST_SKIP ?= 15
SCAN_SELFTEST_DIR = $(DFT_DIR)/scan_selftest

# $(1) case name, $(2) chains that must fail
define scan_selftest_case
	@! cmp -s $(SCAN_NETLIST) $(SCAN_SELFTEST_DIR)/$(1).v
	@if $(MAKE) --no-print-directory -f tools/dft.mk scan-shift NETLIST=$(SCAN_SELFTEST_DIR)/$(1).v \
	    SCAN_NETLIST=$(SCAN_SELFTEST_DIR)/$(1).v \
	    SCAN_REPORT=$(SCAN_REPORT) DFT_DIR=$(SCAN_SELFTEST_DIR)/$(1) > $(SCAN_SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed the scan shift but must fail"; exit 1; \
	fi; \
	for chain in $(2); do \
	  grep -q "^chain *$$chain .*FAIL" $(SCAN_SELFTEST_DIR)/$(1)/scan/scan_shift.log \
	    || { echo "selftest: $(1) did not fail on chain $$chain"; exit 1; }; \
	done; \
	grep "FAIL" $(SCAN_SELFTEST_DIR)/$(1)/scan/scan_shift.log; \
	echo "selftest: $(1) failed the scan shift as expected"
endef

scan-shift-selftest:
	@rm -rf $(SCAN_SELFTEST_DIR); mkdir -p $(SCAN_SELFTEST_DIR)
	$(PYTHON) scripts/scan_chains.py --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) \
	  --swap $(SCAN_SELFTEST_SWAP) --out $(SCAN_SELFTEST_DIR)/crossed.v
	$(call scan_selftest_case,crossed,$(SCAN_SELFTEST_SWAP))
	$(PYTHON) scripts/scan_chains.py --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) \
	  --skip $(SCAN_SELFTEST_SKIP) --out $(SCAN_SELFTEST_DIR)/bypassed.v
	$(call scan_selftest_case,bypassed,$(SCAN_SELFTEST_SKIP))
	@for report in tests/cases/missing.rpt tests/cases/scan_chains_unparsed.txt; do \
	  if $(PYTHON) scripts/scan_chains.py --report $$report --plusargs $(SCAN_SELFTEST_DIR)/chains.args; then \
	    echo "selftest: $$report passed the chain report check but must fail"; exit 1; \
	  else \
	    echo "selftest: $$report failed the chain report check as expected"; \
	  fi; \
	done

# X CHECK
# Every flop and memory starts unknown, both resets are held low for four hclk
# cycles, and the control outputs must stay known from the second edge of
# each clock after the release.
xcheck: xcheck-rtl xcheck-netlist

$(DFT_DIR)/xcheck/rtl.f: $(XCHECK_RTL_FILES) $(DFT_MACROS) tests/xcheck/xcheck_tb.sv
	mkdir -p $(@D)
	{ echo "-v $(DFT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v"; \
	  echo "-v $(DFT_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v"; \
	  for file in $(DFT_MACROS) $(XCHECK_RTL_FILES) tests/xcheck/xcheck_tb.sv; do echo $$file; done; } > $@

# $(1) name, $(2) file list, $(3) more options
define xcheck_run
	@start=$$(date +%s.%N); \
	$(DFT_RUN) -f $(2) --top xcheck_tb $(3) --cache $(DFT_DIR)/xcheck/cache_$(1) > $(DFT_DIR)/xcheck/$(1).log 2>&1; \
	status=$$?; \
	printf "xcheck %s: %.1f s\n" $(1) $$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep "after release\|after power-up\|samples checked\|XCHECK" $(DFT_DIR)/xcheck/$(1).log; \
	[ $$status -eq 0 ] && grep -q "^XCHECK PASS$$" $(DFT_DIR)/xcheck/$(1).log \
	  && ! grep -q "XCHECK FAIL" $(DFT_DIR)/xcheck/$(1).log \
	  || { echo "xcheck $(1) FAIL ($(DFT_DIR)/xcheck/$(1).log)"; exit 1; }
endef

xcheck-rtl: $(DFT_DIR)/xcheck/rtl.f
	$(call xcheck_run,rtl,$(DFT_DIR)/xcheck/rtl.f,)

xcheck-netlist:
	$(call dft_netlist_list,$(DFT_DIR)/xcheck,$(XCHECK_NETLIST),tests/xcheck/xcheck_tb.sv)
	$(call xcheck_run,netlist,$(DFT_DIR)/xcheck/files.f,-nospecify)

# The arbiter's urgent flag, behind lp2_req_grant, loses its reset in a copy of
# the RTL.
XCHECK_SELFTEST_DIR = $(DFT_DIR)/xcheck_selftest

ARBITER_RTL = $(filter %lq_arbiter.sv,$(DFT_RTL))

xcheck-selftest:
	@rm -rf $(XCHECK_SELFTEST_DIR); mkdir -p $(XCHECK_SELFTEST_DIR)
	cp --parents $(DFT_RTL) $(XCHECK_SELFTEST_DIR)/
	sed -i "0,/urgent_q <= 1'b0;/{/urgent_q <= 1'b0;/d}" $(XCHECK_SELFTEST_DIR)/$(ARBITER_RTL)
	! cmp -s $(ARBITER_RTL) $(XCHECK_SELFTEST_DIR)/$(ARBITER_RTL)
	@if $(MAKE) --no-print-directory -f tools/dft.mk xcheck-rtl DFT_DIR=$(XCHECK_SELFTEST_DIR) \
	    XCHECK_RTL_FILES="$(addprefix $(XCHECK_SELFTEST_DIR)/,$(DFT_RTL))" \
	    > $(XCHECK_SELFTEST_DIR)/make.log 2>&1; then \
	  echo "selftest: RTL without the urgent flag's reset passed the X check but must fail"; exit 1; \
	fi; \
	grep -q "unknown.* lp2_req_grant" $(XCHECK_SELFTEST_DIR)/xcheck/rtl.log \
	  || { echo "selftest: the X check failed, but not on lp2_req_grant"; exit 1; }; \
	grep "after release\|XCHECK" $(XCHECK_SELFTEST_DIR)/xcheck/rtl.log; \
	echo "selftest: RTL without the urgent flag's reset failed the X check as expected"
