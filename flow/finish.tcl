# ============================================================================
# finish.tcl
# Final database, netlist and parasitics of the block
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
stage_start {SS FF}
read_db $results/5_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers

check_placement -verbose

# The DEF and database are written ahead of extraction, which drops the
# router's patches.
write_stage 6_final

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage 6_final {SS FF}
