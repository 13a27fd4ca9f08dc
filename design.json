{
  "top": "mancos_tm",
  "files": [
    "rtl/tm_pkg.sv",
    "rtl/mancos_tm.sv",
    "rtl/tm_arbiter.sv",
    "rtl/tm_axis_in.sv",
    "rtl/tm_bank_allocator.sv",
    "rtl/tm_binning.sv",
    "rtl/tm_booth_product.sv",
    "rtl/tm_booth_recode.sv",
    "rtl/tm_booth_sum.sv",
    "rtl/tm_cand_sorter.sv",
    "rtl/tm_cfg.sv",
    "rtl/tm_clock_gate.sv",
    "rtl/tm_dispatch.sv",
    "rtl/tm_enc8.sv",
    "rtl/tm_event_counter.sv",
    "rtl/tm_ingest.sv",
    "rtl/tm_lane.sv",
    "rtl/tm_match_out.sv",
    "rtl/tm_propagator.sv",
    "rtl/tm_reset_sync.sv",
    "rtl/tm_ring_node.sv",
    "rtl/tm_sat_counter.sv",
    "rtl/tm_sram_256x128.sv",
    "rtl/tm_sram_256x32.sv",
    "rtl/tm_sram_256x64.sv",
    "rtl/tm_sync.sv",
    "rtl/tm_xbar.sv",
    "rtl/tm_xbar_group.sv"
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
      "tb/tm_tb_pkg.sv",
      "tb/tm_axis_source.sv",
      "tb/tm_ring_agent.sv",
      "tb/mancos_tm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=basic,overflow +seed=2",
      "+test=workload",
      "+test=limits",
      "+test=contention_free,commit",
      "+test=align,first_order",
      "+test=ring,under_cut",
      "+test=core_reset,pass_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=full,pass_reset_counters",
      "+test=shared,boundary"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tm_model.py",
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
