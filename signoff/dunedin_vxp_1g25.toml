# ==============================================================================
# dunedin_vxp_1g25.toml
# Sign-off configuration of the 1.25 GHz speed grade, release 1.2
# ==============================================================================

include = ["signoff/dunedin_vxp_1g25.limits.toml", "signoff/dunedin_vxp.power.toml"]

# The rtl check reads the block's RTL with the speed grade's patch, so the
# speed grade keeps the block's patience.
patience = 3

# The block's design description with core_clk at 800 ps and every bench run
# at that period, written by make 1g25-design
design = "build/1g25/design.json"

[vars]
grade_dir = "build/1g25"

[files]
synth = "$grade_dir/synth/dunedin_vxp.v"
def   = "$grade_dir/pnr/6_final.def"
gds   = "$grade_dir/pnr/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/1g25/dunedin_vxp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1g25/dunedin_vxp_shift.sdc"]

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
