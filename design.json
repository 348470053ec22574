{
  "top": "tso",
  "files": [
    "rtl/tso_pkg.sv",
    "rtl/tso_reset_sync.sv",
    "rtl/tso_clock_gate.sv",
    "rtl/tso_sram_64x256.sv",
    "rtl/tso_sram_256x256.sv",
    "rtl/tso_sram_256x64.sv",
    "rtl/tso_host_rx.sv",
    "rtl/tso_ingest.sv",
    "rtl/tso_realign.sv",
    "rtl/tso_csum.sv",
    "rtl/tso_stage.sv",
    "rtl/tso_hdr_store.sv",
    "rtl/tso_seq_alloc.sv",
    "rtl/tso_rebuild.sv",
    "rtl/tso_merge.sv",
    "rtl/tso_cfg.sv",
    "rtl/tso.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tso_tb",
    "files": [
      "tb/tso_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_sends",
      "+test=esn_write",
      "+test=config",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=command_reset",
      "+test=credits",
      "+test=sa_mix",
      "+test=limits",
      "+test=malformed",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tso_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tso_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_large_send_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
