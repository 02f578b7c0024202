# ============================================================================
# eco.tcl
# Timing and slew repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical_views
read_scene_libraries {SS FF}
read_db $results/4_balance.odb
set_layers
source $platform/setRC.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# OpenROAD's extraction of this same routed database is read where a folder
# of it is given (one file per corner), else the balance stage's own.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  set spef_files [dict create SS $spef_dir/SS.spef FF $spef_dir/FF.spef]
  set spef_source "OpenROAD extraction in $spef_dir"
} else {
  set spef_files [dict create SS $results/4_balance.spef FF $results/4_balance.spef]
  set spef_source "own extraction"
}
dict for {corner file} $spef_files {
  read_spef -name $corner $file
}

# ----------------------------------------------------------------------------
# Sign-off modes
# ----------------------------------------------------------------------------
# The ECO times what sign-off times: modes func and shift, each at SS and FF.
# The flow constraints lack the tester budgets of the functional ports in
# shift, which left the time-of-day inputs short of hold there.
set ::clock_tree_built 1
set scenes {}
foreach {mode sdc} $::env(MODE_SDCS) {
  lappend scenes ${mode}_SS ${mode}_FF
}
define_mode_scenes $::env(MODE_SDCS) {SS FF}

# ----------------------------------------------------------------------------
# Misses before
# ----------------------------------------------------------------------------
# Worst setup and hold slack, and the count of slew, capacitance and fanout
# misses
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

set before [count_misses]
puts "ECO parasitics: $spef_source"
puts "ECO worst slack and limit misses before: $before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Sign-off's extraction read the time-of-day inputs of run I 1.2 ps short of
# hold in shift at FF, where this stage's own saw them at 0. Ends within the
# margin below are padded, and ends above it are left alone.
set hold_margin 5.0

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
  puts "ECO nets routed again: $changed"
}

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
puts "ECO worst slack and limit misses after: [count_misses]"
report_stage 5_eco $scenes
