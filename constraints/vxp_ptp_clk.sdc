# ==============================================================================
# vxp_ptp_clk.sdc
# Timing unit clock ptp_clk at 250 MHz
# ==============================================================================

create_clock -name ptp_clk -period 4000 [get_ports ptp_clk]
set_clock_uncertainty -setup 50 [get_clocks ptp_clk]
set_clock_uncertainty -hold 10 [get_clocks ptp_clk]
