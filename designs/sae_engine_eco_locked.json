{
  "top": "sae_engine",
  "files": [
    "build/eco/rtl/sae_clock_gate.sv",
    "build/eco/rtl/sae_regfile.sv",
    "build/eco/rtl/sae_lane.sv",
    "build/eco/rtl/sae_tile.sv",
    "build/eco/rtl/sae_reset_sync.sv",
    "build/eco/rtl/sae_chain.sv",
    "build/eco/rtl/sae_block_stage.sv",
    "build/eco/rtl/sae_candidates.sv",
    "build/eco/rtl/sae_dispatch.sv",
    "build/eco/rtl/sae_collect_stage.sv",
    "build/eco/rtl/sae_sram_64x64.sv",
    "build/eco/rtl/sae_tracker.sv",
    "build/eco/rtl/sae_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sae_engine_tb",
    "files": [
      "tb/sae_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rows",
      "+test=jobs",
      "+test=blocks",
      "+test=hold",
      "+test=timing",
      "+test=order",
      "+test=stall",
      "+test=stall +seed=2",
      "+test=reset",
      "+test=config",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sae_model.py",
  "macros": [
    "fakeregfile_64x64",
    "sae_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sae_engine/setup.tcl",
    "sdc": [
      "constraints/sae_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nnz_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
