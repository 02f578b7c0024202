# ==============================================================================
# vxp_ptp_core_crossing.sdc
# Time of day crossing from ptp_clk into core_clk at 800 ps
# ==============================================================================

# The captured time crosses under a toggle synchronizer and is read only once
# the toggle has passed it, so its paths are bounded to one core_clk period and
# get no hold check between the two unrelated clocks.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ptp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ptp_clk] -to [get_clocks core_clk]
