# ============================================================================
# tiny_block.sdc
# Clock of the small block
# ============================================================================

create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_input_delay 0 -clock core_clk [get_ports d]
set_output_delay 0 -clock core_clk [get_ports q]
