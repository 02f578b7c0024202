# ============================================================================
# place.tcl
# Detailed placement, design repair and setup repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
stage_start
read_db $results/2_1_global.odb
read_constraints
set_layers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that no port wire meets
# logic directly.
buffer_ports

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 2_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area                                                   > $reports/2_place_area.rpt
report_wns                                                           > $reports/2_place_timing.rpt
report_tns                                                           >> $reports/2_place_timing.rpt
report_worst_slack -min                                              >> $reports/2_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end       >> $reports/2_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {net fanout}  > $reports/2_place_paths.rpt
report_checks -path_delay min -group_path_count 5                    >> $reports/2_place_paths.rpt
report_cell_usage                                                    > $reports/2_place_cells.rpt

# Congestion estimate only: the routes are not kept.
global_route -allow_congestion -verbose -congestion_report_file $reports/2_place_congestion.rpt
