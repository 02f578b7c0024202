# ==============================================================================
# dunedin_vxp_shift.sdc
# Mode shift: scan_clk through every clock mux, 1.25 GHz speed grade
# ==============================================================================

# The speed grade's own files are in this folder, and the files that it shares
# with release 1.x in the folder above.
set vxp_grade [file dirname [file normalize [info script]]]
set vxp_constraints [file dirname $vxp_grade]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

source $vxp_constraints/vxp_scan_clk.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Each clock mux passes scan_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source $vxp_constraints/vxp_electrical.sdc
source $vxp_constraints/vxp_scan_ports.sdc
source $vxp_constraints/vxp_tester_ports.sdc

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

source $vxp_grade/vxp_resets.sdc
