# ==============================================================================
# dunedin_vxp_eco.toml
# Sign-off configuration of the release 1.1 ECO layout
# ==============================================================================

include = ["signoff/dunedin_vxp.limits.toml", "signoff/dunedin_vxp.power.toml"]

# The rtl check's RTL read takes as long as release 1.0's (12 to 18 minutes),
# so the ECO keeps release 1.0's patience.
patience = 3

# The release description with the patched RTL of build/eco/rtl as sources,
# written by make eco-rtl
design = "build/eco/design.json"

[vars]
eco_dir = "build/eco"

# The patched RTL's netlist is the reference of the equivalence check.
[files]
synth = "$eco_dir/synth/dunedin_vxp.v"
def   = "$eco_dir/pnr/6_final.def"
gds   = "$eco_dir/pnr/6_final.gds"

# ------------------------------------------------------------------------------
# Release layout kept
# ------------------------------------------------------------------------------
# Only the patch's own cells may differ from release 1.0's routed database.
# The names come from the router's report of the ECO
# (build/eco/pnr/reports/5_1_netlist_cells.txt).
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_197069_"]
reason = "release 1.1 issue rule: the AND3 that formed the old issue_open is removed, and its AND4 replacement is a new cell"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------
# Ingress at line rate for 4, 8 and 27-word packets over eight flows with 0 to
# 50% late copies, as printed by test min_packets of the patched bench

[[goal]]
figure = "bench_late_w4_p0_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w4_p10_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w4_p20_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w4_p30_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w4_p50_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w8_p0_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w8_p10_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w8_p20_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w8_p30_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w8_p50_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w27_p0_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w27_p10_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w27_p20_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w27_p30_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_late_w27_p50_ingress_words_per_kcycle"
min = 1000

# The patch adds one input to the gate that forms issue_open, so the router
# replaces that gate. One more cell each way and five more nets are allowed
# beyond the one cell and five nets that this takes. No release cell may move.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dunedin_vxp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dunedin_vxp_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# Shift-mode budgets of the functional ports
# ------------------------------------------------------------------------------

# In shift mode every pin is driven and read by the tester on scan_clk, so the
# functional ports take the tester's 3 ns budgets there.
[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "tod_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after the floorplan, the 16 chains are stitched after global placement, and the ECO stitches its new flop into the nearest chain"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ptp_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ptp_time.capture_toggle", "u_ptp_time.ptp_reset_state"]
reason = "capture toggle and ptp reset state, each through a two-stage synchronizer into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ptp_time.capture_hold", "u_ptp_time.capture_hold_valid"]
reason = "the captured time of day is held from the toggle edge and read only once the synchronized toggle has changed"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

[[allow]]
what = "unread_input"
names = ["fab_side[18]", "fab_side[19]", "fab_side[20]", "fab_side[21]", "fab_side[22]", "fab_side[23]", "fab_side[24]", "fab_side[25]", "fab_side[26]", "fab_side[27]", "fab_side[28]", "fab_side[29]", "fab_side[30]", "fab_side[31]"]
reason = "reserved sideband bits, ignored on input by the interface's definition"

[[allow]]
what = "unread_input"
names = ["tod_time[64]", "tod_time[65]", "tod_time[66]", "tod_time[67]", "tod_time[68]", "tod_time[69]", "tod_time[70]", "tod_time[71]", "tod_time[72]", "tod_time[73]", "tod_time[74]", "tod_time[75]", "tod_time[76]", "tod_time[77]", "tod_time[78]", "tod_time[79]"]
reason = "seconds above bit 31 change no linear time modulo 2^32, so the top 16 bits of the time of day are not read"
