# TESTBENCH UNDER VERILATOR

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
BUILD ?= build
BENCH_DIR ?= $(BUILD)/bench
BENCH_THREADS ?= 4
CLK_PERIOD_NS ?= 1.176

CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_RTL := rtl/lq_pkg.sv $(filter-out rtl/lq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS := tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_128x64.v
BENCH_SOURCES := tb/lq_tb_pkg.sv tb/saramacca_lq_port_checks.sv tb/saramacca_lq_tb.sv
BENCH_INCLUDES := tb/saramacca_lq_tests.svh
BENCH_CASES := $(addprefix tests/cases/,hash_vectors.hex ssbf_bank0.hex ssbf_alias.hex invf_alias.hex registers.hex)

# The clock gate's model is the kit's; its latch primitive sits in the buffer file
BENCH_CELLS := -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# One entry per run; a colon separates plusargs
BENCH_RUNS := test=workload test=random:seed=1 test=random:seed=2 test=filters test=stamps \
  test=latency test=full test=reexec test=resets test=registers test=corners \
  test=squash_full test=squash_port test=squash_status

BENCH_BINARY := $(BENCH_DIR)/obj/Vsaramacca_lq_tb

.PHONY: bench bench-build bench-replay bench-collisions bench-cases model-check

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --output-split 30000 --output-split-cfuncs 3000 -MAKEFLAGS OPT_FAST=-O1 \
	  --top-module saramacca_lq_tb -Itb -Mdir $(BENCH_DIR)/obj +define+LQ_MACRO_READ_CHECK \
	  $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1

bench-build: $(BENCH_BINARY)

# Each run must end with BENCH PASS, ahead of the simulator's own closing lines,
# and print no BENCH FAIL
bench: $(BENCH_BINARY) $(BENCH_CASES)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/:/ +/g') +period_ns=$(CLK_PERIOD_NS)"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr ':=' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then result=FAIL; \
	  elif grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then result=FAIL; \
	  else result=PASS; fi; \
	  [ $$result = PASS ] || status=1; \
	  printf "%-24s %s %6.2f s\n" "$$run" $$result $$seconds; \
	  grep "^FIGURE" $$log || true; \
	done; \
	exit $$status
	$(MAKE) -f tb/bench.mk bench-replay
	$(MAKE) -f tb/bench.mk bench-collisions

# The reference model replays the transactions of two runs and checks them
BENCH_REPLAY_RUNS := test=random:seed=1 test=filters

bench-replay: $(BENCH_BINARY) $(BENCH_CASES)
	@status=0; \
	for run in $(BENCH_REPLAY_RUNS); do \
	  log=$(BENCH_DIR)/replay_$$(echo $$run | tr ':=' '_-').log; \
	  $(BENCH_BINARY) +$$(echo $$run | sed 's/:/ +/g') +trace +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1; \
	  printf "%-24s " "$$run"; \
	  $(PYTHON) model/reference.py --replay $$log | tail -n 1; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# The macro models count reads of a word that is written at the same edge.
# The clear collision rounds must make a check read its filter word in the
# cycle that the clear writes it, in the SSBF (128x64) and in the invalidation
# filter (64x64), and the load must still be held.
bench-collisions: $(BENCH_BINARY) $(BENCH_CASES)
	@log=$(BENCH_DIR)/collisions.log; \
	$(BENCH_BINARY) +test=collisions +macro_collisions +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1; \
	grep "^BENCH read-write collisions" $$log; \
	if grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log \
	    && grep -q "collisions [1-9][0-9]* in fakeregfile_128x64" $$log \
	    && grep -q "collisions [1-9][0-9]* in fakeregfile_64x64" $$log; then \
	  echo "test=collisions          PASS"; \
	else \
	  echo "test=collisions          FAIL ($$log)"; exit 1; \
	fi

# Test cases that the reference model writes
$(BENCH_CASES) &: model/reference.py
	$(PYTHON) model/reference.py --generate

bench-cases: $(BENCH_CASES)

model-check:
	$(PYTHON) model/reference.py --self-test
