# ==============================================================================
# synth.mk
# Synthesis and equivalence recipes
# ==============================================================================

SYNTH ?= gatesyn
EQUIV ?= eqcheck
SIM   ?= poppy

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

RELEASE_LANES ?= 8
RTL_FILES     ?= rtl/vxp_pkg.sv $(filter-out rtl/vxp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC     ?= constraints/dunedin_vxp_flow.sdc
SYNTH_LIKE    ?=
SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dunedin_vxp.v

# ------------------------------------------------------------------------------
# Libraries at SS
# ------------------------------------------------------------------------------

# The LVT flops come first, so their library sets ps and fF for the session.
SYNTH_LIBERTY := $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_LIBERTY += $(foreach flavour,LVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz)
SYNTH_LIBERTY += $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc $(dir $(SYNTH_SDC))*.sdc)
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(SYNTH_DIR) RELEASE_LANES=$(RELEASE_LANES) SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" RTL_FILES="$(RTL_FILES)" SYNTH_LIKE=$(SYNTH_LIKE) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log && false)
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cell_counts.rpt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses a path through a link and inputs in its own folder, so
# each job runs in the real folder under build/ with its inputs in in/. Scan
# outputs are taken off both sides, and scan_en is held at 0.
LAYOUT_NETLIST ?= build/pnr/dunedin_vxp.v
EQUIV_DIR      ?= build/equiv

# The router may size flip-flops and scan flops into SLVT, so the check reads
# those cells too.
EQUIV_CELLS := $(SYNTH_LIBERTY) $(ASAP7_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_CELLS),'$(lib)')))

define run_equiv
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	$(SYNTH) ref --top dunedin_vxp -G RELEASE_LANES=$(RELEASE_LANES) \
	  $(addprefix --lib ,$(SYNTH_LIBERTY)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/$(1)/in/reference.findings \
	  -o $(EQUIV_DIR)/$(1)/in/reference.v $(RTL_FILES)
	tclsh tools/eqcheck/cut_ports.tcl $(2) $(EQUIV_DIR)/$(1)/in/netlist.v dunedin_vxp scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	sed "s#@LIBERTY@#$(EQUIV_LIBERTY)#" tools/eqcheck/netlist_job.yaml > $(EQUIV_DIR)/$(1)/job.yaml
	cd $$(cd $(EQUIV_DIR)/$(1) && pwd -P) && $(EQUIV) --config job.yaml
endef

.PHONY: equiv equiv-layout
equiv: $(SYNTH_NETLIST)
	$(call run_equiv,synth,$(SYNTH_NETLIST))

equiv-layout: $(SYNTH_NETLIST)
	$(call run_equiv,layout,$(LAYOUT_NETLIST))
