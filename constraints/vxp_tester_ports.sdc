# ==============================================================================
# vxp_tester_ports.sdc
# Functional ports under the tester in mode shift
# ==============================================================================

# The tester drives and strobes the functional ports on scan_clk while the
# chains shift, with the same budget as the scan data.
set tester_inputs [get_ports {fab_data[*] fab_side[*] fab_valid mac_ready tod_time[*] tod_sync}]
set_input_delay {*}$scan_outside -max 3000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs

set tester_outputs [get_ports {fab_ready mac_data[*] mac_side[*] mac_valid}]
set_output_delay {*}$scan_outside -max 3000 $tester_outputs
set_output_delay {*}$scan_outside -min 0 $tester_outputs
