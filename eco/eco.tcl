# ============================================================================
# eco.tcl
# Patched netlist taken into the routed release layout
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(ECO_HOOKS)
source $::env(ECO_DIR)/figures.tcl
read_physical_views
read_scene_libraries {SS FF}
read_db $results/5_0_release.odb
set_layers
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Release timing
# ----------------------------------------------------------------------------
foreach corner {SS FF} {
  read_spef -name $corner $::env(ECO_RELEASE_SPEF)
}
set ::clock_tree_built 1
define_mode_scenes $::env(MODE_SDCS) {SS FF}
report_scene_slacks release

# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------
# The target carries the release scan chains, so the router keeps the scan
# flops, lockups, chain buffers and scan output gates. Every standing cell is
# locked first, so that only the new cells are placed. Dead cells are removed
# even though locked, and sign-off's [frozen] table must name them.
set cells_before [cell_state]
set standing [begin_routed_changes]
set nets_changed [take_netlist $::env(ECO_TARGET)]
puts "ECO nets with other pins: $nets_changed"

# ----------------------------------------------------------------------------
# New scan flops
# ----------------------------------------------------------------------------
source $::env(ECO_DIR)/scan_insert.tcl

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------
set rerouted [end_routed_changes $standing $reports/5_1_netlist_drc.rpt]
puts "ECO nets routed again: $rerouted"

set changes [report_cell_changes netlist $cells_before [cell_state]]
set channel [open $reports/5_1_netlist_cells.txt w]
puts $channel [join $changes "\n"]
close $channel

set markers [drc_markers $reports/5_1_netlist_drc.rpt]
set faults [wiring_faults]
puts "ECO DRC markers: $markers"
puts "ECO wiring faults: $faults"
if {$markers > 0 || $faults > 0} {
  error "the ECO route left $markers DRC markers and $faults wiring faults"
}

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $results/5_1_netlist.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_1_netlist.spef
