# ==============================================================================
# vxp_fabric_mac_ports.sdc
# Fabric egress and MAC transmit budgets on core_clk at 800 ps
# ==============================================================================

# The neighbors keep the share of the period that they take at 1.125 GHz:
# the fabric 50% in and out, the MAC 45% in and 40% out.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# ------------------------------------------------------------------------------
# Fabric egress, west edge
# ------------------------------------------------------------------------------

set fabric_inputs [get_ports {fab_data[*] fab_side[*] fab_valid}]
set_input_delay {*}$core_outside -max 400 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 400 [get_ports fab_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fab_ready]

# ------------------------------------------------------------------------------
# MAC transmit, notch edges
# ------------------------------------------------------------------------------

set_input_delay {*}$core_outside -max 360 [get_ports mac_ready]
set_input_delay {*}$core_outside -min 0 [get_ports mac_ready]
set mac_outputs [get_ports {mac_data[*] mac_side[*] mac_valid}]
set_output_delay {*}$core_outside -max 320 $mac_outputs
set_output_delay {*}$core_outside -min 0 $mac_outputs
