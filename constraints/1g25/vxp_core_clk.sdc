# ==============================================================================
# vxp_core_clk.sdc
# Packet clock core_clk at 1.25 GHz, the 1.25 GHz speed grade
# ==============================================================================

create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
