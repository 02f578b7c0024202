# ==============================================================================
# lanes.mk
# Sustained-rate bench runs at 4 and 8 release lanes
# ==============================================================================

LANES_DIR ?= build/lanes

# Sign-off's bench keeps the default lane count, so the 4-lane build runs here
.PHONY: lanes
lanes:
	tests/lanes/run.sh 4 $(LANES_DIR)/lanes4
	tests/lanes/run.sh 8 $(LANES_DIR)/lanes8

# Listed miss: 4-word packets with 10 to 30% late copies stay under line rate
.PHONY: late-copies
late-copies:
	tests/lanes/run.sh 8 $(LANES_DIR)/lanes8
	tests/late_copies/run.sh $(LANES_DIR)/lanes8/obj/bench 10 20 30 50
