# ==============================================================================
# time_step.mk
# PTP steps at 200 us capture intervals through the pins
# ==============================================================================

TIME_STEP_DIR     ?= build/time_step
TIME_STEP_THREADS ?= 4

# Steps of +40, -40, +1000 and -1000 ns, each at 8 and 4 release lanes
.PHONY: time-step
time-step:
	THREADS=$(TIME_STEP_THREADS) tests/time_step/run.sh $(TIME_STEP_DIR)
