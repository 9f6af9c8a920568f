{
  "top": "gelada_rru",
  "files": [
    "rtl/rru_pkg.sv",
    "rtl/rru_sync2.sv",
    "rtl/rru_reset_sync.sv",
    "rtl/rru_clock_gate.sv",
    "rtl/rru_sram_256x64.sv",
    "rtl/rru_sram_256x128.sv",
    "rtl/rru_rf_128x64.sv",
    "rtl/rru_ingress.sv",
    "rtl/rru_admit.sv",
    "rtl/rru_merge.sv",
    "rtl/rru_recirc_queue.sv",
    "rtl/rru_root_stage.sv",
    "rtl/rru_trie_level.sv",
    "rtl/rru_target_stage.sv",
    "rtl/rru_pass_end.sv",
    "rtl/rru_recirc_return.sv",
    "rtl/rru_pipe.sv",
    "rtl/rru_reorder.sv",
    "rtl/rru_encap.sv",
    "rtl/rru_exc_out.sv",
    "rtl/rru_cfg_sync.sv",
    "rtl/rru_cfg.sv",
    "rtl/rru_apb.sv",
    "rtl/gelada_rru.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 0.74, "target_ns": 0.74},
    {"port": "pclk", "period_ns": 10,   "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "gelada_rru_tb",
    "files": ["tb/gelada_rru_tb_pkg.sv", "tb/gelada_rru_tb_apb.sv", "tb/gelada_rru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload_mix13",
      "+test=workload_mix14",
      "+test=latency",
      "+test=exceptions",
      "+test=walks",
      "+test=table_writes",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=short_core_reset",
      "+test=test_mode",
      "+test=pairs_and_crossing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rru_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gelada_rru.sdc"]},
  "goal": {"figure": "bench_requests_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
