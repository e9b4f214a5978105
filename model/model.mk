# MURPHI MODELS
MODEL_BUILD   ?= /var/cache/saramacca/model_build
MODEL_DIR     := model/murphi
MODEL_THREADS := 8
MODEL_TIMEOUT := 300
MODELS        := lq_messages lq_commit_pipe
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --counterexample-trace full

# The pipeline model is explored to 18 cycles after reset, since its whole
# state space does not fit in the time limit. 0 means no bound.
MODEL_BOUND_lq_messages    := 0
MODEL_BOUND_lq_commit_pipe := 18

# Broken variants: model, MUTANT value, and the error each must report
MODEL_MUTANTS := \
  lq_messages.1.stale \
  lq_messages.2.stale \
  lq_messages.3.tag \
  lq_messages.4.order \
  lq_messages.5.twice \
  lq_messages.6.progress \
  lq_messages.7.stale \
  lq_messages.8.image \
  lq_commit_pipe.3.progress \
  lq_commit_pipe.4.latency \
  lq_commit_pipe.5.order \
  lq_commit_pipe.6.entry \
  lq_commit_pipe.7.stale \
  lq_commit_pipe.8.tag

model_message_stale    := flagged load retires with a stale value
model_message_tag      := tag reused while its response is out
model_message_order    := verdict out of program order
model_message_twice    := second verdict for one request
model_message_progress := held load can make progress
model_message_image    := load retires with a value that differs from the image at its request
model_message_latency  := verdict later than five cycles after the request
model_message_entry    := held load keeps its entry until its result

.PHONY: model model-selftest

model: $(MODELS:%=model-run-%)

model-run-%: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --bound $(MODEL_BOUND_$*) -o $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; echo $$? > $(MODEL_BUILD)/$*.rc
	python3 model/model_result.py pass $(MODEL_BUILD)/$*.log $(MODEL_BUILD)/$*.rc

model-selftest: $(MODEL_MUTANTS:%=model-mutant-%)

# The variant is the model with its MUTANT constant changed, so the checked
# file and the broken one differ in that line alone.
model-mutant-%:
	mkdir -p $(MODEL_BUILD)/mutants
	set -e; \
	name=$(word 1,$(subst ., ,$*)); \
	variant=$(word 2,$(subst ., ,$*)); \
	base=$(MODEL_BUILD)/mutants/$${name}_$${variant}; \
	sed "s/^  MUTANT : 0;/  MUTANT : $${variant};/" $(MODEL_DIR)/$${name}.m > $${base}.m; \
	grep -q "^  MUTANT : $${variant};" $${base}.m; \
	rumur $(RUMUR_FLAGS) --bound $(MODEL_BOUND_$(word 1,$(subst ., ,$*))) -o $${base}.c $${base}.m; \
	cc -O2 -mcx16 -o $${base} $${base}.c -lpthread; \
	rc=0; timeout $(MODEL_TIMEOUT) $${base} > $${base}.log 2>&1 || rc=$$?; echo $$rc > $${base}.rc; \
	python3 model/model_result.py fail $${base}.log $${base}.rc "$(model_message_$(word 3,$(subst ., ,$*)))"
