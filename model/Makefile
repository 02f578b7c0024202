# ============================================================================
# Makefile
# Model checking of the reorder window and its pipeline
# ============================================================================

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODELS      := reorder_messages rmw_pipeline rmw_pipeline_1_1
THREADS     ?= 2

# Each verifier must finish within five minutes
MODEL_LIMIT ?= 300

.PHONY: model model-tools
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODELS:%=$(MODEL_BUILD)/%.log) $(MODEL_BUILD)/rmw_pipeline_spacing.trace

model-tools:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

# Pipeline variants
# rmw_pipeline.m holds the frozen issue rule. rumur has no -D, so the release
# 1.1 rule and the spacing check under the frozen rule are set by sed, and
# the grep fails the build if a constant was not found.
$(MODEL_BUILD)/rmw_pipeline_1_1.m: $(MODEL_DIR)/rmw_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  REFUSE_THIRD: *\)false;/\1true;/' $< > $@
	grep -q '^  REFUSE_THIRD: *true;' $@

$(MODEL_BUILD)/rmw_pipeline_spacing.m: $(MODEL_DIR)/rmw_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  CHECK_SPACING: *\)REFUSE_THIRD;/\1true;/' $< > $@
	grep -q '^  CHECK_SPACING: *true;' $@
	grep -q '^  REFUSE_THIRD: *false;' $@

# Verifiers
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	rumur --threads $(THREADS) --output $@ $<

# The spacing trace is explored by one thread, in breadth-first order, so that
# each run gives the same shortest trace. With two threads the number of
# states explored before the first failing one follows the threads'
# interleaving.
$(MODEL_BUILD)/rmw_pipeline_spacing.c: $(MODEL_BUILD)/rmw_pipeline_spacing.m | model-tools
	rumur --threads 1 --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only when the verifier found no error in time
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_LIMIT) $< > $@.run 2>&1 || (tail -n 40 $@.run; exit 1)
	grep -q 'No error found' $@.run
	grep -A 3 'State Space Explored' $@.run
	mv $@.run $@

# The frozen rule must break the spacing invariant of release 1.1, which
# shows that the model tells the two rules apart. The trace is kept.
$(MODEL_BUILD)/rmw_pipeline_spacing.trace: $(MODEL_BUILD)/rmw_pipeline_spacing.verifier
	timeout $(MODEL_LIMIT) $< > $@.run 2>&1; test $$? -eq 1 || (tail -n 40 $@.run; exit 1)
	grep 'invariant "no two accesses in flight are 3 cycles apart" failed' $@.run
	grep -A 3 'State Space Explored' $@.run
	mv $@.run $@
