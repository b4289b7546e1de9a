{
  "top": "sos_top",
  "files": [
    "rtl/sos_sync.sv",
    "rtl/sos_reset_sync.sv",
    "rtl/sos_clock_gate.sv",
    "rtl/sos_sram_512x64.sv",
    "rtl/sos_isqrt_pipe.sv",
    "rtl/sos_bank.sv",
    "rtl/sos_lane.sv",
    "rtl/sos_part.sv",
    "rtl/sos_regs.sv",
    "rtl/sos_seq.sv",
    "rtl/sos_txgeo.sv",
    "rtl/sos_row_port.sv",
    "rtl/sos_combine.sv",
    "rtl/sos_cf.sv",
    "rtl/sos_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sos_tb",
    "files": ["tb/sos_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=config",
      "+test=zero_tie",
      "+test=reuse",
      "+test=backpressure +seed=7",
      "+test=core_reset",
      "+test=core_reset_ack",
      "+test=reg_reset",
      "+test=regs",
      "+test=mask_load",
      "+test=mask_cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sos_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "sos_part"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/sos_top/config.mk", "sdc": ["constraints/sos_top_func.sdc"]},
  "goal": {"figure": "bench_region_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
