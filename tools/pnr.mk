# ==============================================================================
# pnr.mk
# Layout recipes run by the router
# ==============================================================================

PNR ?= laypnr

PNR_DIR         ?= build/pnr
PNR_REPORTS     ?= $(PNR_DIR)/reports
PNR_NETLIST     ?= $(SYNTH_NETLIST)
PNR_SDC         ?= constraints/dunedin_vxp_flow.sdc
FLOOR_CELL_AREA ?=

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) \
  RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_REPORTS) NETLIST=$(PNR_NETLIST) \
  SDC_FILE=$(PNR_SDC) FLOOR_CELL_AREA=$(FLOOR_CELL_AREA)

PNR_SETUP := flow/setup.tcl $(PNR_SDC) $(wildcard constraints/*.sdc)

# A stage's log is kept in the reports, and its tail shown when it fails.
define run_pnr
	mkdir -p $(PNR_DIR) $(PNR_REPORTS)
	$(PNR_ENV) $(PNR) -exit $(1) > $(PNR_REPORTS)/$(2).log 2>&1 \
	  || (grep -h "CHECK FAILED\|ERROR\|Error" $(PNR_REPORTS)/$(2).log | tail -20 && false)
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) $(PNR_SETUP) flow/floorplan.tcl flow/macros.tcl \
    flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
	$(call run_pnr,flow/floorplan.tcl,1_floorplan)
	grep -h "^Outline\|^Core L\|^Macro channels\|^Scan flops" $(PNR_REPORTS)/1_floorplan.log

$(PNR_REPORTS)/1_floorplan_ir.rpt: $(PNR_DIR)/1_floorplan.odb flow/ir.tcl
	$(call run_pnr,flow/ir.tcl,1_floorplan_ir)
	cat $@

$(PNR_DIR)/2_1_global.odb: $(PNR_DIR)/1_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl
	$(call run_pnr,flow/global_place.tcl,2_1_global)
	grep -h "^Scan chains\|^Flow checks" $(PNR_REPORTS)/2_1_global.log

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_1_global.odb flow/place.tcl
	$(call run_pnr,flow/place.tcl,2_place)
	cat $(PNR_REPORTS)/2_place_area.rpt
	head -3 $(PNR_REPORTS)/2_place_timing.rpt

$(PNR_DIR)/2_place.def: $(PNR_DIR)/2_place.odb

.PHONY: floorplan ir global place
floorplan: $(PNR_DIR)/1_floorplan.odb
ir:        $(PNR_REPORTS)/1_floorplan_ir.rpt
global:    $(PNR_DIR)/2_1_global.odb
place:     $(PNR_DIR)/2_place.odb
