# ==============================================================================
# dunedin_vxp_flow.sdc
# Both modes at once for synthesis, placement and repair, at 1.25 GHz
# ==============================================================================

# The speed grade's own files are in this folder, and the files that it shares
# with release 1.x in the folder above.
set vxp_grade [file dirname [file normalize [info script]]]
set vxp_constraints [file dirname $vxp_grade]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

source $vxp_grade/vxp_core_clk.sdc
source $vxp_constraints/vxp_ptp_clk.sdc
source $vxp_constraints/vxp_scan_clk.sdc

# scan_en and scan_mode stay free, because the timer passes no clock through a
# clock gate whose test enable is held at 1 and the gated registers would get no
# shift-mode hold repair. A register then sees its functional clock and scan_clk
# through its clock mux, and the two never run together.
set_clock_groups -name vxp_clock_mux -logically_exclusive \
  -group [get_clocks {core_clk ptp_clk}] \
  -group [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source $vxp_constraints/vxp_electrical.sdc
source $vxp_grade/vxp_fabric_mac_ports.sdc
source $vxp_constraints/vxp_tod_ports.sdc
source $vxp_constraints/vxp_scan_ports.sdc

set_input_delay {*}$scan_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]

# scan_mode is static and gets no input delay, because it selects the clock
# ahead of every reference pin and the timer's path reports would never end.

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

source $vxp_grade/vxp_resets.sdc
source $vxp_grade/vxp_ptp_core_crossing.sdc

# Chains that pass from core_clk into ptp_clk registers shift on scan_clk, so
# their paths on the functional clocks are bounded like the time crossing and
# their hold is repaired on scan_clk.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ptp_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ptp_clk]
