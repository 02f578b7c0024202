# ==============================================================================
# dunedin_vxp_func.sdc
# Mode func: core_clk and ptp_clk, scan held off
# ==============================================================================

set vxp_constraints [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

source $vxp_constraints/vxp_core_clk.sdc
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
source $vxp_constraints/vxp_fabric_mac_ports.sdc
source $vxp_constraints/vxp_tod_ports.sdc

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

source $vxp_constraints/vxp_resets.sdc
source $vxp_constraints/vxp_ptp_core_crossing.sdc
