name,figure,value
dunedin_vxp,bench_egress_words_per_kcycle,1000
dunedin_vxp,bench_ingress_words_per_kcycle,1000
dunedin_vxp,wire_length_um,1.56317e+06
