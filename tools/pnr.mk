# ==============================================================================
# pnr.mk
# Layout recipes run by the router
# ==============================================================================

PNR ?= laypnr

PNR_DIR         ?= build/pnr
PNR_REPORTS     ?= $(PNR_DIR)/reports
PNR_NETLIST     ?= $(SYNTH_NETLIST)
PNR_SDC         ?= constraints/dunedin_vxp_flow.sdc

# The tree builder spends skew on data paths unless a limit bounds it, and
# aims its leaves at the slew given here (SS, ps).
CTS_ARGS ?= -max_skew 30 -max_slew 55

# The ECO repairs on OpenROAD's extraction of the balanced database
# (SS.spef, FF.spef), as sign-off extracts, since the router's own extraction
# reads 8% more capacitance and hold padded on it missed at sign-off. The
# ECO's hold repair pads only the ends within its margin, where the router's
# repair would also keep slack in hand at thousands of ends that meet.
ECO_SPEF_DIR    ?= $(PNR_DIR)/rc
ECO_REPAIR_ARGS ?= -hold_missed_only

# Sign-off's modes, which the ECO times as scenes at SS and FF
MODE_SDCS ?= func $(CURDIR)/constraints/dunedin_vxp_func.sdc shift $(CURDIR)/constraints/dunedin_vxp_shift.sdc

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) \
  RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_REPORTS) NETLIST=$(PNR_NETLIST) \
  SDC_FILE=$(PNR_SDC) CTS_ARGS="$(CTS_ARGS)" \
  ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" MODE_SDCS="$(MODE_SDCS)"

# A speed grade's constraints stand in a folder of their own, whose files count
# as well; for release 1.x the list is the same.
PNR_SETUP := flow/setup.tcl $(PNR_SDC) $(sort $(wildcard constraints/*.sdc $(dir $(PNR_SDC))*.sdc))

# A stage's log is kept in the reports, and its tail shown when it fails.
define run_pnr
	mkdir -p $(PNR_DIR) $(PNR_REPORTS)
	$(PNR_ENV) $(3) $(PNR) -exit $(1) > $(PNR_REPORTS)/$(2).log 2>&1 \
	  || (grep -h "CHECK FAILED\|ERROR\|Error" $(PNR_REPORTS)/$(2).log | tail -20 && false)
endef

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------
# Each stage has a stamp that changes only with the content of its inputs, its
# settings and the stamp of the stage before it (see the Makefile).
stage_inputs_1_floorplan  = $(PNR_NETLIST) $(PNR_SETUP) flow/floorplan.tcl flow/macros.tcl \
                            flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
stage_settings_1_floorplan = $(PLATFORM_DIR) $(PNR)
stage_inputs_1_floorplan_ir = $(STAMP_DIR)/1_floorplan.stamp flow/ir.tcl
stage_inputs_2_1_global   = $(STAMP_DIR)/1_floorplan.stamp flow/global_place.tcl \
                            flow/scan_stitch.tcl flow/checks.tcl
stage_inputs_2_place      = $(STAMP_DIR)/2_1_global.stamp flow/place.tcl
stage_inputs_3_cts        = $(STAMP_DIR)/2_place.stamp flow/cts.tcl
stage_settings_3_cts      = $(CTS_ARGS)
stage_inputs_4_route      = $(STAMP_DIR)/3_cts.stamp flow/route.tcl
stage_inputs_4_balance    = $(STAMP_DIR)/4_route.stamp flow/clock_balance.tcl
stage_inputs_5_eco        = $(STAMP_DIR)/4_balance.stamp flow/eco.tcl \
                            $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef
stage_settings_5_eco      = $(ECO_REPAIR_ARGS)
stage_inputs_6_final      = $(STAMP_DIR)/5_eco.stamp flow/finish.tcl
stage_inputs_6_final_gds  = $(STAMP_DIR)/6_final.stamp flow/stream_gds.py
stage_settings_6_final_gds = $(KLAYOUT)
stage_inputs_handoff      = $(STAMP_DIR)/6_final_gds.stamp flow/handoff.tcl $(PNR_SETUP) \
                            $(FINAL_RC_DIR)/SS.spef

$(STAMP_DIR)/1_floorplan.stamp: $(PNR_NETLIST)
$(STAMP_DIR)/1_floorplan_ir.stamp: $(STAMP_DIR)/1_floorplan.stamp
$(STAMP_DIR)/2_1_global.stamp: $(STAMP_DIR)/1_floorplan.stamp
$(STAMP_DIR)/2_place.stamp: $(STAMP_DIR)/2_1_global.stamp
$(STAMP_DIR)/3_cts.stamp: $(STAMP_DIR)/2_place.stamp
$(STAMP_DIR)/4_route.stamp: $(STAMP_DIR)/3_cts.stamp
$(STAMP_DIR)/4_balance.stamp: $(STAMP_DIR)/4_route.stamp
$(STAMP_DIR)/5_eco.stamp: $(STAMP_DIR)/4_balance.stamp $(ECO_SPEF_DIR)/SS.spef
$(STAMP_DIR)/6_final.stamp: $(STAMP_DIR)/5_eco.stamp
$(STAMP_DIR)/6_final_gds.stamp: $(STAMP_DIR)/6_final.stamp
$(STAMP_DIR)/handoff.stamp: $(STAMP_DIR)/6_final_gds.stamp $(FINAL_RC_DIR)/SS.spef

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------
$(PNR_DIR)/1_floorplan.odb: $(STAMP_DIR)/1_floorplan.stamp
	$(call run_pnr,flow/floorplan.tcl,1_floorplan)
	grep -h "^Outline\|^Core L\|^Macro channels\|^Scan flops" $(PNR_REPORTS)/1_floorplan.log

$(PNR_REPORTS)/1_floorplan_ir.rpt: $(STAMP_DIR)/1_floorplan_ir.stamp | $(PNR_DIR)/1_floorplan.odb
	$(call run_pnr,flow/ir.tcl,1_floorplan_ir)
	cat $@

$(PNR_DIR)/2_1_global.odb: $(STAMP_DIR)/2_1_global.stamp | $(PNR_DIR)/1_floorplan.odb
	$(call run_pnr,flow/global_place.tcl,2_1_global)
	grep -h "^Scan chains\|^Flow checks" $(PNR_REPORTS)/2_1_global.log

$(PNR_DIR)/2_place.odb: $(STAMP_DIR)/2_place.stamp | $(PNR_DIR)/2_1_global.odb
	$(call run_pnr,flow/place.tcl,2_place)
	cat $(PNR_REPORTS)/2_place_area.rpt
	head -3 $(PNR_REPORTS)/2_place_timing.rpt

# ------------------------------------------------------------------------------
# Clock tree, routing and ECO
# ------------------------------------------------------------------------------
$(PNR_DIR)/3_cts.odb: $(STAMP_DIR)/3_cts.stamp | $(PNR_DIR)/2_place.odb
	$(call run_pnr,flow/cts.tcl,3_cts)
	cat $(PNR_REPORTS)/3_cts_clock_arrivals.rpt
	grep -h "^tns" $(PNR_REPORTS)/3_cts_timing.rpt

$(PNR_DIR)/4_route.odb: $(STAMP_DIR)/4_route.stamp | $(PNR_DIR)/3_cts.odb
	$(call run_pnr,flow/route.tcl,4_route)
	grep -h "GRT-0096\|Total  \|DRT-0199\|violations" $(PNR_REPORTS)/4_route.log | tail -6
	grep -h "^tns" $(PNR_REPORTS)/4_route_timing.rpt

$(PNR_DIR)/4_balance.odb: $(STAMP_DIR)/4_balance.stamp | $(PNR_DIR)/4_route.odb
	$(call run_pnr,flow/clock_balance.tcl,4_balance)
	grep -h "^Clock balance" $(PNR_REPORTS)/4_balance.log

$(PNR_DIR)/5_eco.odb: $(STAMP_DIR)/5_eco.stamp | $(PNR_DIR)/4_balance.odb
	$(call run_pnr,flow/eco.tcl,5_eco)
	grep -h "^ECO" $(PNR_REPORTS)/5_eco.log
	grep -h "^tns" $(PNR_REPORTS)/5_eco_timing.rpt

# ------------------------------------------------------------------------------
# Final database, hand-off views
# ------------------------------------------------------------------------------
$(PNR_DIR)/6_final.odb: $(STAMP_DIR)/6_final.stamp | $(PNR_DIR)/5_eco.odb
	$(call run_pnr,flow/finish.tcl,6_final)
	grep -h "^tns" $(PNR_REPORTS)/6_final_timing.rpt

HANDOFF_DIR       ?= build/handoff
HANDOFF_LOGS       = $(HANDOFF_DIR)/logs
HANDOFF_CHECK_DIR  = $(HANDOFF_DIR)/check
HANDOFF_CORNERS    = SS TT FF
HANDOFF_TOLERANCE ?= 5
HANDOFF_DEF       ?= $(PNR_DIR)/6_final.def

define run_handoff
	$(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF_DIR=$(FINAL_RC_DIR) HANDOFF_VIEW=$(1) $(PNR) -exit flow/handoff.tcl \
	  > $(HANDOFF_LOGS)/$(1).log 2>&1 || (grep -h "ERROR\|Error" $(HANDOFF_LOGS)/$(1).log | tail -20 && false)
endef

# Each corner's Liberty view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output. The
# session of func writes the views SDC, so it comes first.
$(HANDOFF_DIR)/dunedin_vxp.lef: $(STAMP_DIR)/handoff.stamp | $(PNR_DIR)/6_final.gds
	mkdir -p $(HANDOFF_LOGS)
	$(call run_handoff,func)
	$(call run_handoff,shift)
	$(call run_handoff,SS)
	$(call run_handoff,TT)
	$(call run_handoff,FF)
	cp $(PNR_DIR)/6_final.gds $(HANDOFF_DIR)/dunedin_vxp.gds
	cp $(PNR_DIR)/6_final.v $(HANDOFF_DIR)/dunedin_vxp.v
	ls -l $(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Hand-off views read back
# ------------------------------------------------------------------------------
# The abstract and netlist are read by the router under a top that holds the
# block. Each corner's Liberty view is timed against the flat netlist with its
# SPEF, and a port arc more than HANDOFF_TOLERANCE ps away from the flat block
# fails. A check passes only by its .pass file, which a failure leaves absent.
HANDOFF_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_CHECKS    = $(HANDOFF_CHECK_DIR)/lef.pass $(HANDOFF_CORNERS:%=$(HANDOFF_CHECK_DIR)/timing_%.pass)
HANDOFF_SCRIPTS   = scripts/handoff_check_top.tcl

$(HANDOFF_CHECK_DIR)/lef.pass: $(HANDOFF_DIR)/dunedin_vxp.lef scripts/handoff_check_lef.tcl $(HANDOFF_SCRIPTS)
	mkdir -p $(HANDOFF_CHECK_DIR)
	rm -f $@
	$(HANDOFF_CHECK_ENV) CHECK_DIR=$(HANDOFF_CHECK_DIR) CHECK_DEF=$(HANDOFF_DEF) $(PNR) -exit \
	  scripts/handoff_check_lef.tcl > $(HANDOFF_CHECK_DIR)/lef.log 2>&1; \
	  status=$$?; grep -h "^size\|^ports\|^pins\|^  \|^obstructions\|^WARNING\|^handoff_check" \
	  $(HANDOFF_CHECK_DIR)/lef.log; test $$status -eq 0
	grep -q "^handoff_check_lef PASS" $(HANDOFF_CHECK_DIR)/lef.log
	touch $@

$(HANDOFF_CHECK_DIR)/timing_%.pass: $(HANDOFF_DIR)/dunedin_vxp.lef scripts/handoff_check_timing.tcl $(HANDOFF_SCRIPTS)
	mkdir -p $(HANDOFF_CHECK_DIR)
	rm -f $@
	$(HANDOFF_CHECK_ENV) CHECK_DIR=$(HANDOFF_CHECK_DIR) CORNER=$* CHECK_SIDE=block $(OPENROAD) -exit scripts/handoff_check_timing.tcl \
	  > $(HANDOFF_CHECK_DIR)/timing_block_$*.log 2>&1 || (grep -h "FAIL\|Error" $(HANDOFF_CHECK_DIR)/timing_block_$*.log && false)
	$(HANDOFF_CHECK_ENV) CHECK_DIR=$(HANDOFF_CHECK_DIR) CORNER=$* CHECK_SIDE=view CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) $(OPENROAD) -exit \
	  scripts/handoff_check_timing.tcl > $(HANDOFF_CHECK_DIR)/timing_view_$*.log 2>&1; \
	  status=$$?; sed -n '/^Slack/,$$p' $(HANDOFF_CHECK_DIR)/timing_view_$*.log; test $$status -eq 0
	grep -q "^handoff_check_timing PASS" $(HANDOFF_CHECK_DIR)/timing_view_$*.log
	touch $@

# Each check must refuse a bad view: the abstract with one pin taken out, and
# the FF Liberty view timed as if it were SS.
HANDOFF_BAD_DIR = $(HANDOFF_CHECK_DIR)/bad

.PHONY: handoff-check handoff-check-bad
handoff-check: $(HANDOFF_CHECKS)
handoff: handoff-check

handoff-check-bad: $(HANDOFF_CHECK_DIR)/timing_SS.pass
	mkdir -p $(HANDOFF_BAD_DIR)
	sed '/^  PIN mac_valid$$/,/^  END mac_valid$$/d' $(HANDOFF_DIR)/dunedin_vxp.lef > $(HANDOFF_BAD_DIR)/no_pin.lef
	! $(HANDOFF_CHECK_ENV) CHECK_DIR=$(HANDOFF_BAD_DIR) CHECK_DEF=$(HANDOFF_DEF) \
	  CHECK_LEF=$(HANDOFF_BAD_DIR)/no_pin.lef $(PNR) -exit scripts/handoff_check_lef.tcl > $(HANDOFF_BAD_DIR)/lef.log 2>&1
	grep "FAIL" $(HANDOFF_BAD_DIR)/lef.log
	cp $(HANDOFF_CHECK_DIR)/slack_block_SS.txt $(HANDOFF_BAD_DIR)/
	! $(HANDOFF_CHECK_ENV) CHECK_DIR=$(HANDOFF_BAD_DIR) CORNER=SS CHECK_SIDE=view CHECK_LIB=$(HANDOFF_DIR)/dunedin_vxp_FF.lib \
	  CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) $(OPENROAD) -exit scripts/handoff_check_timing.tcl > $(HANDOFF_BAD_DIR)/timing.log 2>&1
	sed -n '/^Slack/,$$p' $(HANDOFF_BAD_DIR)/timing.log

.PHONY: floorplan ir global place cts route balance eco
floorplan: $(PNR_DIR)/1_floorplan.odb
ir:        $(PNR_REPORTS)/1_floorplan_ir.rpt
global:    $(PNR_DIR)/2_1_global.odb
place:     $(PNR_DIR)/2_place.odb
cts:       $(PNR_DIR)/3_cts.odb
route:     $(PNR_DIR)/4_route.odb
balance:   $(PNR_DIR)/4_balance.odb
eco:       $(PNR_DIR)/5_eco.odb
