# dunedin_vxp: the specification's limits for the flat block

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "ptp_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "tod_*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_egress_words_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: the L in a 456.84 x 228.42 um box at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 104352
