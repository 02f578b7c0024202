# ==============================================================================
# vxp_resets.sdc
# Asynchronous reset pins, bounded to the 800 ps period
# ==============================================================================

# The timer leaves a path from a port without an input delay unconstrained,
# whatever bound it carries, so each reset pin is referenced to the clock of
# its synchronizer in this mode (scan_clk in shift).
if {[llength [get_clocks -quiet core_clk]] > 0} {
  set_input_delay 0 -clock core_clk [get_ports core_rst_n]
  set_input_delay 0 -clock ptp_clk [get_ports ptp_rst_n]
} else {
  set_input_delay 0 -clock scan_clk [get_ports {core_rst_n ptp_rst_n}]
}

# Each reset pin feeds only the first stage of its own synchronizer, so it is
# bounded to one core_clk period instead of a budget, and has no hold check.
set reset_pins [get_ports {core_rst_n ptp_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
