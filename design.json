{
  "top": "alehoof_acq",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/capture.sv",
    "rtl/segment_table.sv",
    "rtl/bank_array.sv",
    "rtl/read_sequencer.sv",
    "rtl/interpolator.sv",
    "rtl/nco_mixer.sv",
    "rtl/recombine_sum.sv",
    "rtl/output_fifo.sv",
    "rtl/ahb_slave.sv",
    "rtl/control_regs.sv",
    "rtl/alehoof_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp",  "period_ns": 8.51, "target_ns": 8.51},
    {"port": "hclk",     "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_rd",   "period_ns": 8.0,  "target_ns": 8.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn",  "active": "low", "sync": false},
    {"port": "rst_rd_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "alehoof_acq_tb",
    "files": ["tb/acq_model_pkg.sv", "tb/alehoof_acq_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=boundaries",
      "+test=gaps",
      "+test=full",
      "+test=config",
      "+test=apply",
      "+test=ready",
      "+test=reset_alone",
      "+test=reset_sweep",
      "+test=handover",
      "+test=lost"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/alehoof_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func/alehoof_acq.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
