name,figure,value
dunedin_vxp,bench_egress_words_per_kcycle,1000
dunedin_vxp,bench_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w27_p0_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w27_p10_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w27_p20_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w27_p30_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w27_p50_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w4_p0_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w4_p10_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w4_p20_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w4_p30_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w4_p50_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w8_p0_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w8_p10_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w8_p20_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w8_p30_ingress_words_per_kcycle,1000
dunedin_vxp,bench_late_w8_p50_ingress_words_per_kcycle,1000
dunedin_vxp,cell_area_um2,28406.2
dunedin_vxp,core_area_um2,102876
dunedin_vxp,die_area_um2,104351
dunedin_vxp,excepted_endpoints,158
dunedin_vxp,exceptions,9
dunedin_vxp,hold_slack_ns,0.005058
dunedin_vxp,max_delays_ns,0.8889
dunedin_vxp,period_ns,0.8889
dunedin_vxp,power_mw,173.1
dunedin_vxp,setup_slack_ns,0.08325
dunedin_vxp,synth_cells,144502
dunedin_vxp,timed_endpoints,176872
dunedin_vxp,wire_length_um,1.61955e+06
dunedin_vxp_eco,bench_egress_words_per_kcycle,1000
dunedin_vxp_eco,bench_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w27_p0_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w27_p10_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w27_p20_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w27_p30_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w27_p50_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w4_p0_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w4_p10_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w4_p20_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w4_p30_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w4_p50_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w8_p0_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w8_p10_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w8_p20_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w8_p30_ingress_words_per_kcycle,1000
dunedin_vxp_eco,bench_late_w8_p50_ingress_words_per_kcycle,1000
dunedin_vxp_eco,cell_area_um2,27085
dunedin_vxp_eco,core_area_um2,102876
dunedin_vxp_eco,die_area_um2,104351
dunedin_vxp_eco,excepted_endpoints,158
dunedin_vxp_eco,exceptions,9
dunedin_vxp_eco,hold_slack_ns,0.002096
dunedin_vxp_eco,max_delays_ns,0.8889
dunedin_vxp_eco,period_ns,0.8889
dunedin_vxp_eco,power_mw,169.409
dunedin_vxp_eco,setup_slack_ns,0.079901
dunedin_vxp_eco,synth_cells,135591
dunedin_vxp_eco,timed_endpoints,169816
dunedin_vxp_eco,wire_length_um,1.56319e+06
