# ==============================================================================
# vxp_fabric_mac_ports.sdc
# Fabric egress and MAC transmit budgets on core_clk
# ==============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# ------------------------------------------------------------------------------
# Fabric egress, west edge
# ------------------------------------------------------------------------------

set fabric_inputs [get_ports {fab_data[*] fab_side[*] fab_valid}]
set_input_delay {*}$core_outside -max 445 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 445 [get_ports fab_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fab_ready]

# ------------------------------------------------------------------------------
# MAC transmit, notch edges
# ------------------------------------------------------------------------------

set_input_delay {*}$core_outside -max 400 [get_ports mac_ready]
set_input_delay {*}$core_outside -min 0 [get_ports mac_ready]
set mac_outputs [get_ports {mac_data[*] mac_side[*] mac_valid}]
set_output_delay {*}$core_outside -max 355 $mac_outputs
set_output_delay {*}$core_outside -min 0 $mac_outputs
