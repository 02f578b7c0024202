# ============================================================================
# handoff.tcl
# Abstract, constraints, parasitics and timing view of the block
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set view    $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
set corner  [expr {$view eq "constraints" ? "SS" : $view}]
stage_start $corner
read_db $results/6_final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/dunedin_vxp_$corner.spef
read_spef $handoff/dunedin_vxp_$corner.spef

# ----------------------------------------------------------------------------
# Abstract and constraints
# ----------------------------------------------------------------------------
# The integration constraints are those of mode func with the tree built. The
# timing views are written from a copy without driving cells, because the
# model would count the clock port's driver into every arc.
set views_sdc $handoff/dunedin_vxp_views.sdc
if {$view eq "constraints"} {
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $handoff/dunedin_vxp.sdc
  set source [open $handoff/dunedin_vxp.sdc]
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
# Timing view of one corner
# ----------------------------------------------------------------------------
if {$view ne "constraints"} {
  read_sdc $views_sdc
  write_timing_model -library_name dunedin_vxp_$corner $handoff/dunedin_vxp_$corner.lib
}
