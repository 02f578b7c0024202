# ==============================================================================
# Makefile
# Synthesis, layout, pictures and checks of dunedin_vxp
# ==============================================================================

THREADS  ?= 6
OPENROAD ?= openroad

include tools/synth.mk
include tools/pnr.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.DEFAULT_GOAL := place

# A stage whose checks fail leaves no database for the next make to trust.
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Synthesis through global placement, which stops on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply.
.PHONY: ci-flow
ci-flow: synth floorplan ir global

# ------------------------------------------------------------------------------
# Own checks and pictures
# ------------------------------------------------------------------------------

CHECK_DEF ?= $(PNR_DIR)/2_place.def

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(CHECK_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -exit scripts/check_floorplan.tcl \
	  > $(PNR_REPORTS)/check_floorplan.log 2>&1 || (grep "pass\|FAIL" $(PNR_REPORTS)/check_floorplan.log && false)
	grep "pass\|FAIL\|check_floorplan" $(PNR_REPORTS)/check_floorplan.log

# The small bad layout must be refused.
check-floorplan-bad:
	mkdir -p $(PNR_REPORTS)
	! PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=tests/cases/bad_floorplan.def $(OPENROAD) -exit \
	  scripts/check_floorplan.tcl > $(PNR_REPORTS)/check_floorplan_bad.log 2>&1
	grep "FAIL" $(PNR_REPORTS)/check_floorplan_bad.log

PICTURE_DEF ?= $(PNR_DIR)/2_place.def

.PHONY: picture
picture: $(PNR_DIR)/place.png

$(PNR_DIR)/place.png: $(PICTURE_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(PNR_REPORTS)/picture.log 2>&1
