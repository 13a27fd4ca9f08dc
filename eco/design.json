{
  "top": "mancos_tm",
  "files": [
    "build/mancos_tm_eco1/src/rtl/tm_pkg.sv",
    "build/mancos_tm_eco1/src/rtl/mancos_tm.sv",
    "build/mancos_tm_eco1/src/rtl/tm_arbiter.sv",
    "build/mancos_tm_eco1/src/rtl/tm_axis_in.sv",
    "build/mancos_tm_eco1/src/rtl/tm_bank_allocator.sv",
    "build/mancos_tm_eco1/src/rtl/tm_binning.sv",
    "build/mancos_tm_eco1/src/rtl/tm_booth_product.sv",
    "build/mancos_tm_eco1/src/rtl/tm_booth_recode.sv",
    "build/mancos_tm_eco1/src/rtl/tm_booth_sum.sv",
    "build/mancos_tm_eco1/src/rtl/tm_cand_sorter.sv",
    "build/mancos_tm_eco1/src/rtl/tm_cfg.sv",
    "build/mancos_tm_eco1/src/rtl/tm_clock_gate.sv",
    "build/mancos_tm_eco1/src/rtl/tm_dispatch.sv",
    "build/mancos_tm_eco1/src/rtl/tm_enc8.sv",
    "build/mancos_tm_eco1/src/rtl/tm_event_counter.sv",
    "build/mancos_tm_eco1/src/rtl/tm_ingest.sv",
    "build/mancos_tm_eco1/src/rtl/tm_lane.sv",
    "build/mancos_tm_eco1/src/rtl/tm_match_out.sv",
    "build/mancos_tm_eco1/src/rtl/tm_propagator.sv",
    "build/mancos_tm_eco1/src/rtl/tm_reset_sync.sv",
    "build/mancos_tm_eco1/src/rtl/tm_ring_node.sv",
    "build/mancos_tm_eco1/src/rtl/tm_sat_counter.sv",
    "build/mancos_tm_eco1/src/rtl/tm_sram_256x128.sv",
    "build/mancos_tm_eco1/src/rtl/tm_sram_256x32.sv",
    "build/mancos_tm_eco1/src/rtl/tm_sram_256x64.sv",
    "build/mancos_tm_eco1/src/rtl/tm_sync.sv",
    "build/mancos_tm_eco1/src/rtl/tm_xbar.sv",
    "build/mancos_tm_eco1/src/rtl/tm_xbar_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mancos_tm_tb",
    "files": [
      "build/mancos_tm_eco1/src/tb/tm_tb_pkg.sv",
      "build/mancos_tm_eco1/src/tb/tm_axis_source.sv",
      "build/mancos_tm_eco1/src/tb/tm_ring_agent.sv",
      "build/mancos_tm_eco1/src/tb/mancos_tm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/mancos_tm_eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=basic,overflow +seed=2",
      "+test=workload",
      "+test=limits",
      "+test=contention_free,commit",
      "+test=align",
      "+test=ring,under_cut",
      "+test=core_reset,pass_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=full,pass_reset_counters",
      "+test=shared,boundary"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/mancos_tm_eco1/src/model/tm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidates_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
