# ==============================================================================
# vxp_resets.sdc
# Asynchronous reset pins
# ==============================================================================

# Each reset pin feeds only the first stage of its own synchronizer, so it is
# bounded to one core_clk period instead of a budget, and has no hold check.
set reset_pins [get_ports {core_rst_n ptp_rst_n}]
set_max_delay 888.9 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
