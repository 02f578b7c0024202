# ============================================================================
# repair.tcl
# Setup and hold repair of the ECO in sign-off's modes
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(ECO_HOOKS)
source $::env(ECO_DIR)/figures.tcl
read_physical_views
read_scene_libraries {SS FF}
read_db $results/5_1_netlist.odb
set_layers
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Sign-off modes
# ----------------------------------------------------------------------------
foreach corner {SS FF} {
  read_spef -name $corner $results/5_1_netlist.spef
}
set ::clock_tree_built 1
set scenes {}
foreach {mode sdc} $::env(MODE_SDCS) {
  lappend scenes ${mode}_SS ${mode}_FF
}
define_mode_scenes $::env(MODE_SDCS) {SS FF}

# ----------------------------------------------------------------------------
# Misses before
# ----------------------------------------------------------------------------
proc count_misses {} {
  set counts [dict create]
  foreach {kind side} {setup -max hold -min} {
    set text ""
    tee -variable text -quiet [list report_worst_slack $side]
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
    dict set counts $kind $slack
  }
  set text ""
  tee -variable text -quiet {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  dict set counts limits [regexp -all {VIOLATED} $text]
  return $counts
}

report_scene_slacks netlist
set before [count_misses]
puts "ECO worst slack and limit misses before: $before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The margin and options are those of the release ECO stage. The SRAM inputs
# carry their own 50 ps hold requirement in the macro view, on top of it.
set hold_margin 5.0

set cells_before [cell_state]
set changed 0
if {[dict get $before setup] < 0 || [dict get $before hold] < $hold_margin || [dict get $before limits] > 0} {
  set standing [begin_routed_changes]
  if {[dict get $before limits] > 0} {
    repair_design
  }
  if {[dict get $before setup] < 0} {
    repair_timing -setup
  }
  if {[dict get $before hold] < $hold_margin} {
    set repair_options [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : {}}]
    repair_timing -hold -hold_margin $hold_margin {*}$repair_options
  }
  set changed [end_routed_changes $standing $reports/5_eco_drc.rpt]
  set markers [drc_markers $reports/5_eco_drc.rpt]
  set faults [wiring_faults]
  puts "ECO DRC markers: $markers"
  puts "ECO wiring faults: $faults"
  if {$markers > 0 || $faults > 0} {
    error "the repair route left $markers DRC markers and $faults wiring faults"
  }
}
puts "ECO nets routed again: $changed"

set changes [report_cell_changes repair $cells_before [cell_state]]
set channel [open $reports/5_eco_cells.txt w]
puts $channel [join $changes "\n"]
close $channel

write_stage 5_eco

# ----------------------------------------------------------------------------
# Misses after
# ----------------------------------------------------------------------------
if {$changed > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/5_eco.spef
  foreach corner {SS FF} {
    read_spef -name $corner $results/5_eco.spef
  }
}
report_scene_slacks repair
puts "ECO worst slack and limit misses after: [count_misses]"
report_stage 5_eco $scenes
