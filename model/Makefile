# ============================================================================
# Makefile
# Model checking of the reorder window and its pipeline
# ============================================================================

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODELS      := reorder_messages rmw_pipeline
THREADS     ?= 2

# Each verifier must finish within five minutes
MODEL_LIMIT ?= 300

.PHONY: model model-tools
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

model-tools:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only when the verifier found no error in time
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_LIMIT) $< > $@.run 2>&1 || (tail -n 40 $@.run; exit 1)
	grep -q 'No error found' $@.run
	grep -A 3 'State Space Explored' $@.run
	mv $@.run $@
