# ============================================================================
# handoff.tcl
# Abstract, constraints, parasitics and timing views of the block
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set view    $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
set modes   $::env(MODE_SDCS)
set corner  [expr {[dict exists $modes $view] ? "SS" : $view}]
stage_start $corner
read_db $results/6_final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The port budgets follow the built tree, so each mode is read over the SS
# extraction, and its SDC is written with the tree propagated.
if {[dict exists $modes $view]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_sdc [dict get $modes $view]
  set_propagated_clock [all_clocks]
  write_sdc $handoff/dunedin_vxp_$view.sdc
}

# The timing views are written from a copy of func without driving cells,
# because the model would count the clock port's driver into every arc.
set views_sdc $handoff/dunedin_vxp_views.sdc
if {$view eq "func"} {
  set source [open $handoff/dunedin_vxp_func.sdc]
  set target [open $views_sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  write_abstract_lef -bloat_occupied_layers $handoff/dunedin_vxp.lef
}

# ----------------------------------------------------------------------------
# Parasitics and timing view of one corner
# ----------------------------------------------------------------------------
if {![dict exists $modes $view]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/dunedin_vxp_$corner.spef
  read_spef $handoff/dunedin_vxp_$corner.spef
  read_sdc $views_sdc
  write_timing_model -library_name dunedin_vxp_$corner $handoff/dunedin_vxp_$corner.lib
}
