# TESTBENCH UNDER POPPY
# Uses the source lists and runs of tb/bench.mk, which must be included first.

POPPY ?= poppy
SIM_DIR ?= $(BUILD)/sim
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_TEST ?= test=registers

.PHONY: sim sim-all sim-lint

$(SIM_DIR)/bench.f: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	mkdir -p $(SIM_DIR)
	{ echo "+incdir+tb"; \
	  for file in $(BENCH_MACROS); do echo $$file; done; \
	  echo "-v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v"; \
	  echo "-v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v"; \
	  for file in $(BENCH_RTL) $(BENCH_SOURCES); do echo $$file; done; } > $@

# One run, four-state: make sim SIM_TEST=test=random:seed=2
sim: $(SIM_DIR)/bench.f $(BENCH_CASES)
	$(POPPY) sim -f $(SIM_DIR)/bench.f --top saramacca_lq_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  --cache $(SIM_DIR)/cache +$(subst :, +,$(SIM_TEST)) +period_ns=$(CLK_PERIOD_NS)

sim-all: $(SIM_DIR)/bench.f $(BENCH_CASES)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/$$(echo $$run | tr ':=' '_-').log; \
	  $(POPPY) sim -f $(SIM_DIR)/bench.f --top saramacca_lq_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    --cache $(SIM_DIR)/cache +$$(echo $$run | sed 's/:/ +/g') +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1 \
	    && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log \
	    && echo "$$run PASS" || { echo "$$run FAIL ($$log)"; status=1; }; \
	done; \
	exit $$status

sim-lint: $(SIM_DIR)/bench.f
	$(POPPY) sim -f $(SIM_DIR)/bench.f --top saramacca_lq_tb --lint-only
