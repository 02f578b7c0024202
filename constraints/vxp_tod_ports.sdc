# ==============================================================================
# vxp_tod_ports.sdc
# Time of day budgets on ptp_clk
# ==============================================================================

source /opt/signoff/sdc.tcl
set ptp_outside [at_mean_arrival ptp_clk]

set tod_inputs [get_ports {tod_time[*] tod_sync}]
set_input_delay {*}$ptp_outside -max 1600 $tod_inputs
set_input_delay {*}$ptp_outside -min 0 $tod_inputs
