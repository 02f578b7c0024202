# ============================================================================
# global_place.tcl
# Timing-driven global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
stage_start
read_db $results/1_floorplan.odb
read_constraints
set_layers

global_placement -timing_driven -density 0.65

source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

write_stage 2_1_global

set grid_check_options -floorplanning
source $::env(FLOW_DIR)/checks.tcl
