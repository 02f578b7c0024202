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

# ------------------------------------------------------------------------------
# Release 1.1 ECO
# ------------------------------------------------------------------------------
# The same runs on the patched RTL and bench of build/eco, where 4-word packets
# with late copies and bursts of one due-table row must keep line rate.
ECO_LANES_DIR ?= $(ECO_BUILD)/lanes

.PHONY: eco-lanes eco-late-copies eco-row-bursts
eco-lanes: $(ECO_RTL_DIR)/rtl.patch
	DESIGN_JSON=$(ECO_BUILD)/design.json tests/lanes/run.sh 4 $(ECO_LANES_DIR)/lanes4
	DESIGN_JSON=$(ECO_BUILD)/design.json tests/lanes/run.sh 8 $(ECO_LANES_DIR)/lanes8

eco-late-copies: eco-lanes
	LATE_COPIES_BAR=1000 tests/late_copies/run.sh $(ECO_LANES_DIR)/lanes8/obj/bench 0 10 20 30 50

eco-row-bursts: eco-lanes
	$(ECO_BUILD)/tests/row_bursts/run.sh $(ECO_LANES_DIR)/lanes8/obj/bench
