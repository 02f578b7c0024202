# ==============================================================================
# dunedin_vxp.toml
# Sign-off configuration of the flat block
# ==============================================================================

include = ["signoff/dunedin_vxp.limits.toml", "signoff/dunedin_vxp.power.toml"]
design = "design.json"

# The rtl check reads the RTL with every register array mapped to gates.
# While the release scheduler's due table was an unpacked array, the read gave
# 10.7 million gates in a 5.8 GB netlist and took 11.7 to 17.8 minutes, and on
# one machine it had not ended when its 15-minute time-out stopped it; patience
# 3, which triples every time-out, was set for it. With the table packed the
# read took about 7.4 minutes and 4.7 GB inside a whole run on a busy machine
# (run AA2, runs record r21). Every whole run since release 1.0.1 was made at
# patience 3, which is kept.
patience = 3

[vars]
synth_dir = "build/synth"
layout_dir = "build/pnr"

[files]
synth = "$synth_dir/dunedin_vxp.v"
def   = "$layout_dir/6_final.def"
gds   = "$layout_dir/6_final.gds"

# ------------------------------------------------------------------------------
# Line rate with late copies
# ------------------------------------------------------------------------------
# Ingress at line rate for 4, 8 and 27-word packets over eight flows with 0 to
# 50% late copies, as printed by test min_packets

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
reason = "scan flops replace the flip-flops after the floorplan, and the 16 chains are stitched after global placement"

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
