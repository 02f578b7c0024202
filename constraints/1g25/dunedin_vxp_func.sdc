# ==============================================================================
# dunedin_vxp_func.sdc
# Mode func at 1.25 GHz: core_clk and ptp_clk, scan held off
# ==============================================================================

# The speed grade's own files are in this folder, and the files that it shares
# with release 1.x in the folder above.
set vxp_grade [file dirname [file normalize [info script]]]
set vxp_constraints [file dirname $vxp_grade]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

source $vxp_grade/vxp_core_clk.sdc
source $vxp_constraints/vxp_ptp_clk.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Each clock mux passes its functional clock and every scan flop and clock gate
# takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan flops read scan_in only while scan_en is high, so its value changes
# nothing in this mode and it is held low.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source $vxp_constraints/vxp_electrical.sdc
source $vxp_grade/vxp_fabric_mac_ports.sdc
source $vxp_constraints/vxp_tod_ports.sdc

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

source $vxp_grade/vxp_resets.sdc
source $vxp_grade/vxp_ptp_core_crossing.sdc
