{
  "top": "cliffrose_acm",
  "files": [
    "rtl/acm_sync.sv",
    "rtl/acm_reset_sync.sv",
    "rtl/acm_clock_gate.sv",
    "rtl/acm_version_bit.sv",
    "rtl/acm_sram_2p_512x32.sv",
    "rtl/acm_sram_2p_256x32.sv",
    "rtl/acm_handshake.sv",
    "rtl/acm_stream_buffer.sv",
    "rtl/acm_stream_head.sv",
    "rtl/acm_eb_ingress.sv",
    "rtl/acm_mw_ingress.sv",
    "rtl/acm_merger.sv",
    "rtl/acm_egress.sv",
    "rtl/acm_quality_tracker.sv",
    "rtl/acm_mode_controller.sv",
    "rtl/acm_cfg_port.sv",
    "rtl/acm_cfg_regs.sv",
    "rtl/acm_mw_link.sv",
    "rtl/cliffrose_acm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_mw", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_mw_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cliffrose_acm_tb",
    "files": ["tb/acm_reference_model.sv", "tb/cliffrose_acm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=alternating",
      "+test=stalls +seed=2",
      "+test=refill",
      "+test=switch +seed=3",
      "+test=late",
      "+test=fade +seed=4",
      "+test=resets +seed=5",
      "+test=deskew",
      "+test=config +seed=6",
      "+test=tracker +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/acm_reference_model.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
