# ==============================================================================
# Makefile
# Synthesis, layout, pictures and checks of dunedin_vxp
# ==============================================================================

THREADS  ?= 6
OPENROAD ?= openroad
KLAYOUT  ?= klayout
SIGNOFF  ?= signoff

STAMP_DIR ?= build/stamps

# OpenROAD's extraction of the final layout (see Extraction below)
FINAL_RC_DIR = $(PNR_DIR)/rc_final

include tools/synth.mk
include tools/pnr.mk
include tests/lanes/lanes.mk
include tests/ptp_time/ptp_time.mk
include tests/time_step/time_step.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.DEFAULT_GOAL := place

# A stage whose checks fail leaves no database for the next make to trust.
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------
# A checkout has new file dates, so stages are redone by content instead. Each
# stamp holds a hash of the stage's inputs (stage_inputs_NAME, the stamp of the
# stage before among them) and settings (stage_settings_NAME), and is rewritten
# only when that hash changes. A stage's outputs depend on its stamp alone.
.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.stamp: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(stage_inputs_$*) /dev/null; echo '$(stage_settings_$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$*: inputs changed"; fi

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Synthesis through global placement, which stops on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply.
.PHONY: ci-flow
ci-flow: synth floorplan ir global

# The test command: the function checks of sign-off on the block and on the
# 1.25 GHz speed grade, the sustained-rate runs at 4 and 8 release lanes, the
# unit bench of local time, the PTP steps at 200 us capture intervals at 4
# and 8 release lanes, the flow through placement with its own checks,
# the equivalence of the placed netlist with the RTL and the early sign-off of
# the placed DEF. Every step runs whatever failed before it, and the last
# line counts them.
CI_STEPS = ci-function ci-1g25-function lanes late-copies row-bursts ptp-time time-step ci-flow place \
  equiv-layout ci-early check-floorplan check-floorplan-bad ci-own-bad
CI_OUT  ?= build/ci

.PHONY: ci ci-function ci-early ci-own-bad print-tools
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(SIGNOFF) run signoff/dunedin_vxp.toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out $(CI_OUT)/function

# The 1.25 GHz speed grade's lock, design description, bench at 0.8 ns and
# coverage (about 2 minutes); its mutants run in sign-off
ci-1g25-function: 1g25-design
	$(SIGNOFF) run signoff/dunedin_vxp_1g25.toml --only lock,design,bench,coverage -j 8 \
	  --out $(CI_OUT)/1g25_function

ci-early: $(PNR_DIR)/2_place.odb
	$(SIGNOFF) run signoff/dunedin_vxp.toml --early $(PNR_DIR)/2_place.def --out $(CI_OUT)/early

# Each own layout check refuses its small bad input.
ci-own-bad:
	mkdir -p $(CI_OUT)
	for script in vt_share hold_share utilization; do \
	  if PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=tests/cases/tiny_block.def \
	    $(OPENROAD) -exit scripts/$$script.tcl > $(CI_OUT)/bad_$$script.log 2>&1; then \
	    echo "$$script passed a bad input"; exit 1; fi; \
	  grep -q FAIL $(CI_OUT)/bad_$$script.log || { echo "$$script did not say FAIL"; exit 1; }; \
	done

print-tools:
	@echo $(SYNTH) $(PNR) $(EQUIV) $(SIM)

# ------------------------------------------------------------------------------
# Protocol models, outside CI
# ------------------------------------------------------------------------------

.PHONY: model
model:
	$(MAKE) -f model/Makefile model

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# OpenROAD's extraction, as sign-off extracts, of the balanced layout for the
# ECO to repair on and of the final layout for the own checks and the hand-off
# views (flow/extract_rc.tcl). The router's own extraction reads 8% more
# capacitance.
define run_extract_rc
	mkdir -p $(PNR_REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) RESULTS_DIR=$(PNR_DIR) \
	  REPORTS_DIR=$(PNR_REPORTS) RC_SPEF_DIR=$(1) RC_DEF=$(2) $(OPENROAD) -exit flow/extract_rc.tcl \
	  > $(PNR_REPORTS)/$(3).log 2>&1 || (tail -20 $(PNR_REPORTS)/$(3).log && false)
	grep -h "^RC extraction" $(PNR_REPORTS)/$(3).log
endef

$(ECO_SPEF_DIR)/SS.spef: $(STAMP_DIR)/4_balance.stamp flow/extract_rc.tcl | $(PNR_DIR)/4_balance.odb
	$(call run_extract_rc,$(ECO_SPEF_DIR),4_balance.def,4_balance_rc)

$(FINAL_RC_DIR)/SS.spef: $(STAMP_DIR)/6_final.stamp flow/extract_rc.tcl | $(PNR_DIR)/6_final.odb
	$(call run_extract_rc,$(FINAL_RC_DIR),6_final.def,6_final_rc)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The cell layouts are merged in; the SRAMs have no layout and stay empty.
$(PNR_DIR)/6_final.gds: $(STAMP_DIR)/6_final_gds.stamp | $(PNR_DIR)/6_final.odb
	$(KLAYOUT) -zz -r flow/stream_gds.py \
	  -rd platform=$(PLATFORM_DIR) -rd def_file=$(PNR_DIR)/6_final.def -rd gds_file=$@ \
	  > $(PNR_REPORTS)/6_final_gds.log 2>&1 || (tail -20 $(PNR_REPORTS)/6_final_gds.log && false)
	tail -2 $(PNR_REPORTS)/6_final_gds.log

.PHONY: final handoff
final: $(PNR_DIR)/6_final.gds $(PNR_DIR)/final.png
handoff: $(HANDOFF_DIR)/dunedin_vxp.lef

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------
# The layout's own figures: skew and insertion at three corners on extracted
# wires, hold cells, Vt share, utilization, the floorplan and the scan chains.
# OWN_LAYOUT names the folder of the layout that they judge.
OWN_CHECKS_DIR ?= build/checks
OWN_LAYOUT     ?= $(PNR_DIR)
FINAL_DEF       = $(OWN_LAYOUT)/6_final.def
FINAL_SPEF      = $(OWN_LAYOUT)/rc_final/SS.spef

# A whole sign-off run at four jobs held 48.5 to 49.9 GB with swap while the
# release scheduler's due table was an unpacked array (runs records r09 to
# r16): sign-off's RTL read took it for a memory with a port for each entry,
# and its own process held the 10.7 million gates of that read. With the table
# packed the read is small. A run is started only where memory and swap
# together reach SIGNOFF_MEMORY_GB.
SIGNOFF_JOBS      ?= 4
SIGNOFF_MEMORY_GB ?= 40

# A release run (SIGNOFF_FLAGS=--release) compares its figures with
# runs/signoff.csv, which only a run without --release may write (--record)
SIGNOFF_FLAGS     ?=

# A whole run with its memory sampled every 10 seconds, by process group, and
# the peaks printed after it: $(call sampled_signoff,CONFIG,NAME,TSV)
define sampled_signoff
mkdir -p $(dir $(3)); \
$(SIGNOFF) run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) & run=$$!; \
python3 scripts/memory_sample.py watch $$run build/signoff/$(2) $(3) & sampler=$$!; \
wait $$run || status=1; \
wait $$sampler || status=1; \
python3 scripts/memory_sample.py peaks $(3) || status=1
endef

.PHONY: signoff own-checks signoff-memory
signoff-memory:
	@total=$$(awk '/^(MemTotal|SwapTotal):/ {sum += $$2} END {print int(sum / 1048576)}' /proc/meminfo); \
	if [ $$total -lt $(SIGNOFF_MEMORY_GB) ]; then \
	  echo "signoff: this machine has $$total GB of memory and swap together, and a whole run needs $(SIGNOFF_MEMORY_GB) GB."; \
	  echo "signoff: add swap (see the README, section on sign-off) or run on a larger machine."; \
	  exit 1; \
	fi; \
	echo "signoff: $$total GB of memory and swap"

# Sign-off reads no hand-off view, so the views and their read-back follow the
# run, and a miss in the read-back fails make without holding sign-off back.
signoff: signoff-memory final
	status=0; \
	$(call sampled_signoff,signoff/dunedin_vxp.toml,dunedin_vxp,$(OWN_CHECKS_DIR)/signoff_memory.tsv); \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

own-checks: $(OWN_LAYOUT)/6_final.gds $(FINAL_SPEF)
	mkdir -p $(OWN_CHECKS_DIR)
	status=0; \
	for corner in SS TT FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CORNER=$$corner \
	    $(OPENROAD) -exit scripts/clock_report.tcl > $(OWN_CHECKS_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  grep -h "^core_clk at\|^skew\|^insertion\|^clock_report" $(OWN_CHECKS_DIR)/clock_$$corner.log; \
	done; \
	for script in hold_share vt_share utilization check_floorplan; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(FINAL_DEF) \
	    $(OPENROAD) -exit scripts/$$script.tcl > $(OWN_CHECKS_DIR)/$$script.log 2>&1 || status=1; \
	  grep -h "PASS\|FAIL\|^check_floorplan:" $(OWN_CHECKS_DIR)/$$script.log; \
	done; \
	tools/scan_shift.sh $(OWN_LAYOUT)/dunedin_vxp.v $(OWN_LAYOUT)/scan_chains.txt || status=1; \
	tools/reset_check.sh $(OWN_LAYOUT)/dunedin_vxp.v || status=1; \
	exit $$status

# The hand-off SPEF of each corner against the parasitics that sign-off
# extracted for the same layout, after make handoff and a sign-off run with
# the slack group; it builds nothing. The router's own extraction of the
# final layout must fail the comparison.
SIGNOFF_PARASITICS ?= build/signoff/dunedin_vxp/parasitics

.PHONY: handoff-parasitics handoff-parasitics-bad
handoff-parasitics:
	status=0; \
	for corner in SS TT FF; do \
	  echo "$$corner:"; \
	  python3 scripts/spef_compare.py $(HANDOFF_DIR)/dunedin_vxp_$$corner.spef \
	    $(SIGNOFF_PARASITICS)/$$corner.spef || status=1; \
	done; \
	exit $$status

handoff-parasitics-bad:
	mkdir -p $(HANDOFF_CHECK_DIR)
	! python3 scripts/spef_compare.py $(PNR_DIR)/6_final.spef $(SIGNOFF_PARASITICS)/SS.spef \
	  > $(HANDOFF_CHECK_DIR)/parasitics_bad.log
	cat $(HANDOFF_CHECK_DIR)/parasitics_bad.log
	grep -q "^spef_compare FAIL: .*total capacitance" $(HANDOFF_CHECK_DIR)/parasitics_bad.log

# Hold cells and worst hold slack by endpoint group, in both modes at three
# corners. Without HOLD_GROUPS_SPEF the wires are estimated from placement.
HOLD_GROUPS_DIR  ?= $(OWN_CHECKS_DIR)/hold_groups
HOLD_GROUPS_DEF  ?= $(FINAL_DEF)
HOLD_GROUPS_SPEF ?= $(FINAL_SPEF)

.PHONY: hold-groups
hold-groups:
	mkdir -p $(HOLD_GROUPS_DIR)
	status=0; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(HOLD_GROUPS_DEF) CHECK_SPEF=$(HOLD_GROUPS_SPEF) \
	      MODE=$$mode CORNER=$$corner $(OPENROAD) -threads 4 -exit scripts/hold_groups.tcl \
	      > $(HOLD_GROUPS_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^hold_groups [PF]" $(HOLD_GROUPS_DIR)/$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	sed -n '/^endpoint group.*share/,/^reaching/p' $(HOLD_GROUPS_DIR)/func_SS.log; \
	HOLD_GROUPS_LOGS=$(HOLD_GROUPS_DIR) tclsh scripts/hold_groups.tcl || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Pictures and floorplan check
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
	grep "^outline  *FAIL" $(PNR_REPORTS)/check_floorplan_bad.log
	grep "FAIL" $(PNR_REPORTS)/check_floorplan_bad.log

PICTURE_DEF ?= $(PNR_DIR)/2_place.def

.PHONY: picture
picture: $(PNR_DIR)/place.png

$(PNR_DIR)/place.png: $(PICTURE_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(PNR_REPORTS)/picture.log 2>&1

$(PNR_DIR)/final.png: $(STAMP_DIR)/6_final_gds.stamp flow/picture.tcl | $(PNR_DIR)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(PNR_REPORTS)/final_picture.log 2>&1

# The README's floorplan picture. It is drawn at full size, because cells are
# drawn only above a size on screen, and then scaled to 1000 pixels.
CONVERT ?= convert

.PHONY: floorplan-picture
floorplan-picture: doc/floorplan.png

doc/floorplan.png: $(FINAL_DEF) flow/floorplan_picture.tcl
	mkdir -p $(PNR_REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(abspath $(PNR_REPORTS)/floorplan_full.png) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/floorplan_picture.tcl > $(PNR_REPORTS)/floorplan_picture.log 2>&1
	$(CONVERT) $(PNR_REPORTS)/floorplan_full.png -resize 1000x -level 0,75% -colors 64 PNG8:$@

# ------------------------------------------------------------------------------
# Release 1.2: the 1.25 GHz speed grade, dunedin_vxp_1g25
# ------------------------------------------------------------------------------
# The block's RTL with the speed grade's own patch (1g25/rtl.patch: the local
# time's increment and load latency at 0.8 ns a cycle) taken through the
# whole flow with core_clk at 800 ps, in its own build folder and with the
# speed grade's constraints (constraints/1g25). The stages, recipes and layout
# scripts are the block's; only their folders, RTL and constraints differ.
G25_BUILD   ?= build/1g25
G25_PATCH   ?= 1g25/rtl.patch
G25_SDC_DIR  = constraints/1g25
G25_RTL_DIR  = $(G25_BUILD)/rtl
G25_RTL_FILES = $(patsubst rtl/%,$(G25_RTL_DIR)/%,$(RTL_FILES))
G25_PNR_DIR  = $(G25_BUILD)/pnr
G25_MODES    = func $(CURDIR)/$(G25_SDC_DIR)/dunedin_vxp_func.sdc shift $(CURDIR)/$(G25_SDC_DIR)/dunedin_vxp_shift.sdc

G25_VARS = SYNTH_DIR=$(G25_BUILD)/synth PNR_DIR=$(G25_PNR_DIR) STAMP_DIR=$(G25_BUILD)/stamps \
  RTL_FILES="$(G25_RTL_FILES)" SYNTH_SDC=$(G25_SDC_DIR)/dunedin_vxp_flow.sdc \
  PNR_SDC=$(G25_SDC_DIR)/dunedin_vxp_flow.sdc MODE_SDCS="$(G25_MODES)" \
  HANDOFF_DIR=$(G25_BUILD)/handoff OWN_CHECKS_DIR=$(G25_BUILD)/checks \
  CHECK_SDC_DIR=$(CURDIR)/$(G25_SDC_DIR) EQUIV_DIR=$(G25_BUILD)/equiv \
  LAYOUT_NETLIST=$(G25_PNR_DIR)/dunedin_vxp.v

.PHONY: 1g25-synth 1g25-place 1g25-layout 1g25-handoff 1g25-own-checks 1g25-hold-groups \
  1g25-equiv 1g25-paths 1g25-design signoff-1g25 handoff-1g25

# The speed grade's patch goes on a copy of the RTL, and the applied patch is
# kept beside the copy as its record.
$(G25_RTL_DIR)/rtl.patch: $(RTL_FILES) $(G25_PATCH)
	rm -rf $(G25_RTL_DIR)
	mkdir -p $(G25_RTL_DIR)
	cp $(RTL_FILES) $(G25_RTL_DIR)/
	patch -p1 -d $(G25_BUILD) --forward --batch < $(G25_PATCH)
	cp $(G25_PATCH) $@

.PHONY: 1g25-rtl
1g25-rtl: $(G25_RTL_DIR)/rtl.patch

1g25-synth: $(G25_RTL_DIR)/rtl.patch
	$(MAKE) --no-print-directory synth $(G25_VARS)

1g25-place: 1g25-synth
	$(MAKE) --no-print-directory place $(G25_VARS)

1g25-layout: 1g25-synth
	$(MAKE) --no-print-directory final $(G25_VARS)

1g25-handoff handoff-1g25: 1g25-layout
	$(MAKE) --no-print-directory handoff $(G25_VARS)

1g25-own-checks: 1g25-layout
	$(MAKE) --no-print-directory own-checks $(G25_VARS)

1g25-hold-groups: 1g25-layout
	$(MAKE) --no-print-directory hold-groups $(G25_VARS)

1g25-equiv: 1g25-layout
	$(MAKE) --no-print-directory -o $(G25_BUILD)/synth/dunedin_vxp.v equiv-layout $(G25_VARS)

# The worst setup paths by group at SS in func, on the placed layout with
# estimated wires and on the routed one with its extraction. PATHS_DEF and
# PATHS_SPEF time another layout against the speed grade's constraints.
PATHS_DIR  ?= $(G25_BUILD)/paths
PATHS_NAME ?= 1g25
PATHS_DEF  ?=
PATHS_SPEF ?=

define run_paths
	mkdir -p $(PATHS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_SDC=$(G25_SDC_DIR)/dunedin_vxp_func.sdc \
	  PATH_COUNT=50 $(OPENROAD) -threads 4 -exit scripts/path_table.tcl > $(PATHS_DIR)/$(3).log 2>&1 \
	  || (grep FAIL $(PATHS_DIR)/$(3).log; false)
	sed -n '/^group/,/^all/p' $(PATHS_DIR)/$(3).log
endef

1g25-paths: 1g25-layout
	$(call run_paths,$(G25_PNR_DIR)/2_place.def,,$(PATHS_NAME)_place)
	$(call run_paths,$(G25_PNR_DIR)/6_final.def,$(G25_PNR_DIR)/6_final.spef,$(PATHS_NAME)_route)

.PHONY: paths
paths:
	$(call run_paths,$(PATHS_DEF),$(PATHS_SPEF),$(PATHS_NAME))

# Sign-off reads the block's design description with the speed grade's RTL,
# the clock at 800 ps and every bench run at that period.
$(G25_BUILD)/design.json: design.json $(G25_RTL_DIR)/rtl.patch scripts/grade_design.py
	python3 scripts/grade_design.py design.json 0.8 $(G25_SDC_DIR)/dunedin_vxp_func.sdc \
	  rtl $(G25_RTL_DIR) > $@

1g25-design: $(G25_BUILD)/design.json

signoff-1g25: signoff-memory 1g25-design 1g25-layout 1g25-handoff
	status=0; \
	$(call sampled_signoff,signoff/dunedin_vxp_1g25.toml,dunedin_vxp_1g25,$(G25_BUILD)/checks/signoff_memory.tsv); \
	$(MAKE) --no-print-directory 1g25-own-checks || status=1; \
	exit $$status
