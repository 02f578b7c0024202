# ==============================================================================
# eco.mk
# Functional ECO recipes on the release layout
# ==============================================================================

ECO_BUILD     ?= build/eco
ECO_PATCH     ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_HOOKS     ?= tools/eco_hooks.tcl

ECO_RTL_DIR    = $(ECO_BUILD)/rtl
ECO_CHOICES    = $(ECO_BUILD)/release/choices.txt
ECO_SYNTH_DIR  = $(ECO_BUILD)/synth
ECO_PNR_DIR    = $(ECO_BUILD)/pnr
ECO_REPORTS    = $(ECO_PNR_DIR)/reports
ECO_NETLIST    = $(ECO_SYNTH_DIR)/dunedin_vxp.v
ECO_TARGET     = $(ECO_PNR_DIR)/eco_target.v

# The patch edits files of the frozen list, so the patched copy keeps its
# order, package first.
ECO_RTL_FILES  = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))

ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow ECO_DIR=$(CURDIR)/eco \
  THREADS=$(THREADS) RESULTS_DIR=$(ECO_PNR_DIR) REPORTS_DIR=$(ECO_REPORTS) \
  SDC_FILE=$(PNR_SDC) MODE_SDCS="$(MODE_SDCS)" ECO_HOOKS=$(CURDIR)/$(ECO_HOOKS) \
  ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_NETLIST=$(ECO_NETLIST) ECO_TARGET=$(ECO_TARGET) \
  ECO_RELEASE_SPEF=$(PNR_DIR)/6_final.spef SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt

define run_eco
	mkdir -p $(ECO_PNR_DIR) $(ECO_REPORTS)
	$(ECO_ENV) $(PNR) -exit $(1) > $(ECO_REPORTS)/$(2).log 2>&1 \
	  || (grep -h "CHECK FAILED\|ERROR\|Error" $(ECO_REPORTS)/$(2).log | tail -20 && false)
endef

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------
# The release database and its chain record are inputs by content. The ECO
# does not reach back into the release stages, whose synthesis goes by file
# dates and would run again after a checkout.
stage_inputs_eco_choices    = $(RTL_FILES) $(SYNTH_NETLIST) tools/synth.tcl $(sort $(wildcard constraints/*.sdc))
stage_inputs_eco_rtl        = $(RTL_FILES) $(ECO_PATCH) $(ECO_BENCH_PATCH) design.json \
                              $(sort $(wildcard tb/*.sv tb/models/*.sv tests/*/*.sh))
stage_inputs_eco_synth      = $(ECO_RTL_FILES) $(ECO_CHOICES) tools/synth.tcl \
                              $(sort $(wildcard constraints/*.sdc))
stage_inputs_eco_target     = $(ECO_NETLIST) $(PNR_DIR)/scan_chains.txt eco/scan_target.tcl \
                              flow/scan_swap.tcl flow/setup.tcl
stage_inputs_eco_netlist    = $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef $(ECO_TARGET) \
                              $(PNR_SETUP) eco/eco.tcl eco/scan_insert.tcl eco/figures.tcl $(ECO_HOOKS)
stage_settings_eco_netlist  = $(PLATFORM_DIR) $(PNR)
stage_inputs_eco_repair     = $(STAMP_DIR)/eco_netlist.stamp eco/repair.tcl eco/figures.tcl $(ECO_HOOKS)
stage_settings_eco_repair   = $(ECO_REPAIR_ARGS)
stage_inputs_eco_final      = $(STAMP_DIR)/eco_repair.stamp flow/finish.tcl
stage_inputs_eco_final_gds  = $(STAMP_DIR)/eco_final.stamp flow/stream_gds.py
stage_settings_eco_final_gds = $(KLAYOUT)

$(STAMP_DIR)/eco_synth.stamp: $(ECO_RTL_DIR)/rtl.patch $(ECO_CHOICES)
$(STAMP_DIR)/eco_target.stamp: $(ECO_NETLIST)
$(STAMP_DIR)/eco_netlist.stamp: $(ECO_TARGET)
$(STAMP_DIR)/eco_repair.stamp: $(STAMP_DIR)/eco_netlist.stamp
$(STAMP_DIR)/eco_final.stamp: $(STAMP_DIR)/eco_repair.stamp
$(STAMP_DIR)/eco_final_gds.stamp: $(STAMP_DIR)/eco_final.stamp

# ------------------------------------------------------------------------------
# Patched RTL and its netlist
# ------------------------------------------------------------------------------
# The release run kept no record of how it built its operators, so the release
# RTL is synthesized once more for its choices. Synthesis gives the same
# netlist for the same inputs, and a netlist that differs from the release's
# stops the ECO, since its choices would then describe another layout.
$(ECO_CHOICES): $(STAMP_DIR)/eco_choices.stamp
	rm -f $(ECO_BUILD)/release/dunedin_vxp.v
	$(MAKE) --no-print-directory -f tools/synth.mk synth SYNTH_DIR=$(ECO_BUILD)/release SYNTH_LIKE=
	cmp $(ECO_BUILD)/release/dunedin_vxp.v $(SYNTH_NETLIST)

# The applied patches are kept beside the copies as their record, and
# sign-off of the ECO reads a design description whose sources and bench are
# the patched copies.
$(ECO_RTL_DIR)/rtl.patch: $(STAMP_DIR)/eco_rtl.stamp
	rm -rf $(ECO_RTL_DIR) $(ECO_BUILD)/tb $(ECO_BUILD)/tests
	mkdir -p $(ECO_RTL_DIR)
	cp $(RTL_FILES) $(ECO_RTL_DIR)/
	cp -r tb tests $(ECO_BUILD)/
	patch -p1 -d $(ECO_BUILD) --forward --batch < $(ECO_PATCH)
	patch -p1 -d $(ECO_BUILD) --forward --batch < $(ECO_BENCH_PATCH)
	sed -e 's#"rtl/#"$(ECO_RTL_DIR)/#' -e 's#"tb/#"$(ECO_BUILD)/tb/#' design.json > $(ECO_BUILD)/design.json
	cp $(ECO_PATCH) $@

# The synthesis recipe decides by file dates, so its netlist is removed
# first. It runs from synth.mk alone, where these settings replace the
# release's without clashing with the rules of this file. Without the release
# choices, the multipliers of u_release_time came out built anew, the router
# could not prove two of their nets equal and rebuilt part of them.
$(ECO_NETLIST): $(STAMP_DIR)/eco_synth.stamp
	rm -f $@
	$(MAKE) --no-print-directory -f tools/synth.mk synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_LIKE=$(ECO_CHOICES)
	grep -h "FLOW-063" $(ECO_SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The target is the patched netlist with the release scan chains stitched in.
$(ECO_TARGET): $(STAMP_DIR)/eco_target.stamp
	$(call run_eco,eco/scan_target.tcl,eco_target)
	grep -h "^Scan" $(ECO_REPORTS)/eco_target.log

$(ECO_PNR_DIR)/5_1_netlist.odb: $(STAMP_DIR)/eco_netlist.stamp
	mkdir -p $(ECO_PNR_DIR)
	cp $(PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/5_0_release.odb
	$(call run_eco,eco/eco.tcl,5_1_netlist)
	grep -h "^ECO\|^Scan insert" $(ECO_REPORTS)/5_1_netlist.log

$(ECO_PNR_DIR)/5_eco.odb: $(STAMP_DIR)/eco_repair.stamp | $(ECO_PNR_DIR)/5_1_netlist.odb
	$(call run_eco,eco/repair.tcl,5_eco)
	grep -h "^ECO" $(ECO_REPORTS)/5_eco.log

$(ECO_PNR_DIR)/6_final.odb: $(STAMP_DIR)/eco_final.stamp | $(ECO_PNR_DIR)/5_eco.odb
	$(call run_eco,flow/finish.tcl,6_final)
	grep -h "^tns" $(ECO_REPORTS)/6_final_timing.rpt

$(ECO_PNR_DIR)/6_final.gds: $(STAMP_DIR)/eco_final_gds.stamp | $(ECO_PNR_DIR)/6_final.odb
	$(KLAYOUT) -zz -r flow/stream_gds.py \
	  -rd platform=$(PLATFORM_DIR) -rd def_file=$(ECO_PNR_DIR)/6_final.def -rd gds_file=$@ \
	  > $(ECO_REPORTS)/6_final_gds.log 2>&1 || (tail -20 $(ECO_REPORTS)/6_final_gds.log && false)
	tail -2 $(ECO_REPORTS)/6_final_gds.log

# ------------------------------------------------------------------------------
# Checks of the ECO layout
# ------------------------------------------------------------------------------
# The scan shift runs on the ECO's own chain record, and the equivalence job
# compares the ECO netlist with the patched RTL. The job's synthesis rule goes
# by file dates, so the ECO netlist is held as it is (-o); rebuilt there, it
# would lack the release choices and start the whole ECO again.
.PHONY: eco-choices eco-rtl eco-synth eco-layout eco-scan eco-equiv
eco-choices: $(ECO_CHOICES)
eco-rtl:    $(ECO_RTL_DIR)/rtl.patch
eco-synth:  $(ECO_NETLIST)
eco-layout: $(ECO_PNR_DIR)/6_final.gds

eco-scan: $(ECO_PNR_DIR)/6_final.odb
	SCAN_WORK=$(CURDIR)/$(ECO_BUILD)/scan tools/scan_shift.sh \
	  $(ECO_PNR_DIR)/dunedin_vxp.v $(ECO_PNR_DIR)/scan_chains.txt

eco-equiv: $(ECO_PNR_DIR)/6_final.odb
	$(MAKE) --no-print-directory -f tools/synth.mk -o $(ECO_NETLIST) equiv-layout SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$(ECO_RTL_FILES)" LAYOUT_NETLIST=$(ECO_PNR_DIR)/dunedin_vxp.v EQUIV_DIR=$(ECO_BUILD)/equiv

# ------------------------------------------------------------------------------
# Hand-off views of the ECO layout
# ------------------------------------------------------------------------------
# The views are written as the release's are, one session a view, from the
# ECO's final database, and read back by the release's checks.
ECO_HANDOFF_DIR = $(ECO_BUILD)/handoff

stage_inputs_eco_handoff = $(STAMP_DIR)/eco_final_gds.stamp flow/handoff.tcl $(PNR_SETUP)
$(STAMP_DIR)/eco_handoff.stamp: $(STAMP_DIR)/eco_final_gds.stamp

define run_eco_handoff
	$(ECO_ENV) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_VIEW=$(1) $(PNR) -exit flow/handoff.tcl \
	  > $(ECO_HANDOFF_DIR)/logs/$(1).log 2>&1 || (grep -h "ERROR\|Error" $(ECO_HANDOFF_DIR)/logs/$(1).log | tail -20 && false)
endef

$(ECO_HANDOFF_DIR)/dunedin_vxp.lef: $(STAMP_DIR)/eco_handoff.stamp | $(ECO_PNR_DIR)/6_final.gds
	mkdir -p $(ECO_HANDOFF_DIR)/logs
	$(call run_eco_handoff,func)
	$(call run_eco_handoff,shift)
	$(call run_eco_handoff,SS)
	$(call run_eco_handoff,TT)
	$(call run_eco_handoff,FF)
	cp $(ECO_PNR_DIR)/6_final.gds $(ECO_HANDOFF_DIR)/dunedin_vxp.gds
	cp $(ECO_PNR_DIR)/6_final.v $(ECO_HANDOFF_DIR)/dunedin_vxp.v
	ls -l $(ECO_HANDOFF_DIR)

# The read-back runs the release's check rules on the ECO's folders, with the
# views held as they are.
.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_DIR)/dunedin_vxp.lef
	$(MAKE) --no-print-directory handoff-check -o $(ECO_HANDOFF_DIR)/dunedin_vxp.lef \
	  HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_DEF=$(ECO_PNR_DIR)/6_final.def
