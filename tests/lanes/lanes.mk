# ==============================================================================
# lanes.mk
# Sustained-rate bench runs at 4 and 8 release lanes
# ==============================================================================

LANES_DIR ?= build/lanes

# Cases that sign-off's bench runs at 8 lanes and that also run here at 4:
# the wait of a head with a gap across captures, 0x01E against a flush, and
# bursts of one due-table row at every lead
LANES_CASES = gap_wait flush_count row_phases

# Sign-off's bench keeps the default lane count, so the 4-lane build runs here
.PHONY: lanes
lanes:
	tests/lanes/run.sh 8 $(LANES_DIR)/lanes8
	tests/lanes/run.sh 4 $(LANES_DIR)/lanes4 one_row workload $(LANES_CASES)

# 4, 8 and 27-word packets over eight flows with 0 to 50% late copies, and
# bursts of one due-table row at 4, 5 and 6 words, each at line rate
.PHONY: late-copies row-bursts
late-copies:
	tests/lanes/run.sh 8 $(LANES_DIR)/lanes8
	LATE_COPIES_BAR=1000 tests/late_copies/run.sh $(LANES_DIR)/lanes8/obj/bench 0 10 20 30 50

row-bursts:
	tests/lanes/run.sh 8 $(LANES_DIR)/lanes8
	tests/row_bursts/run.sh $(LANES_DIR)/lanes8/obj/bench
