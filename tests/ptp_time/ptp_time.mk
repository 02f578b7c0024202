# ==============================================================================
# ptp_time.mk
# Unit bench of local time against PTP time
# ==============================================================================

PTP_TIME_DIR     ?= build/ptp_time
PTP_TIME_THREADS ?= 4

# Each case runs as its own simulation, at most PTP_TIME_THREADS at once
.PHONY: ptp-time
ptp-time:
	THREADS=$(PTP_TIME_THREADS) tests/ptp_time/run.sh $(PTP_TIME_DIR)
