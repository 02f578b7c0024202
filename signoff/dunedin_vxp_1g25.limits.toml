# dunedin_vxp_1g25: the specification's limits for the 1.25 GHz speed grade of
# the flat block. The outline, kit, power, IR and routing limits are the flat
# block's; core_clk runs at 800 ps, and the fabric and MAC budgets keep the
# same share of the period as at 1.125 GHz (50%, 45% and 40%).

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
max_delay_ns = 0.800

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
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
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.320]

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

# Line rate on the workload
[[goal]]
figure = "bench_ingress_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_egress_words_per_kcycle"
min = 1000

# Line rate with late copies: 4, 8 and 27-word packets, 0 to 50% late copies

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

# The flat block's outline: the L in a 456.84 x 228.42 um box
[[goal]]
figure = "die_area_um2"
max = 104352
