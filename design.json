{
  "top": "dunedin_vxp",
  "files": [
    "rtl/vxp_pkg.sv",
    "rtl/vxp_sync_bit.sv",
    "rtl/vxp_reset_sync.sv",
    "rtl/vxp_clock_mux.sv",
    "rtl/vxp_clock_gate.sv",
    "rtl/vxp_sram_256x128.sv",
    "rtl/vxp_sram_256x64.sv",
    "rtl/vxp_ingress_port.sv",
    "rtl/vxp_parser.sv",
    "rtl/vxp_ingress_align.sv",
    "rtl/vxp_config.sv",
    "rtl/vxp_reorder.sv",
    "rtl/vxp_buffer.sv",
    "rtl/vxp_release_time.sv",
    "rtl/vxp_release_sched.sv",
    "rtl/vxp_ptp_time.sv",
    "rtl/vxp_repack.sv",
    "rtl/vxp_egress_align.sv",
    "rtl/vxp_egress_port.sv",
    "rtl/dunedin_vxp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ptp_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ptp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vxp_tb",
    "files": [
      "tb/vxp_tb_pkg.sv",
      "tb/vxp_ref_model.sv",
      "tb/vxp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=reorder +seed=3",
      "+test=one_row +then=row_phases",
      "+test=pacing",
      "+test=timestep +ppm=50 +then=trim",
      "+test=config +then=hdr_writes",
      "+test=mac_ready +seed=5",
      "+test=errors +then=drop_order",
      "+test=min_packets",
      "+test=no_time +then=flush_count",
      "+test=core_reset +seed=7",
      "+test=ptp_reset +then=gap_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dunedin_vxp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
