{
  "top": "fme",
  "files": [
    "rtl/fme_pkg.sv",
    "rtl/fme_sync.sv",
    "rtl/fme_clock_gate.sv",
    "rtl/fme_revision.sv",
    "rtl/fme_sram_256x256.sv",
    "rtl/fme_sram_256x64.sv",
    "rtl/fme_ingest.sv",
    "rtl/fme_hamming.sv",
    "rtl/fme_match_select.sv",
    "rtl/fme_pos_store.sv",
    "rtl/fme_match_list.sv",
    "rtl/fme_sampler.sv",
    "rtl/fme_solver_lzc.sv",
    "rtl/fme_fp32_fma.sv",
    "rtl/fme_fp32_recip.sv",
    "rtl/fme_solver_schedule.sv",
    "rtl/fme_solver_convert.sv",
    "rtl/fme_solver.sv",
    "rtl/fme_scorer_coef.sv",
    "rtl/fme_scorer_lane.sv",
    "rtl/fme_scorer_stop.sv",
    "rtl/fme_scorer.sv",
    "rtl/fme_output.sv",
    "rtl/fme_regs.sv",
    "rtl/fme_cdc.sv",
    "rtl/fme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fme_tb",
    "files": [
      "model/fme_model_pkg.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/fme_tb_pkg.sv",
      "tb/fme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=3 +then=core_reset_hold",
      "+test=fabric_reset +seed=4",
      "+test=overflow +seed=5",
      "+test=short_frames +seed=6 +then=reject_at_max_iter+finish_edge_solve",
      "+test=degenerate +seed=7 +then=scorer_edges+solver_edges+cell_edges+coef_edges",
      "+test=registers +seed=8 +then=list_drop",
      "+test=stop_rule +seed=9 +then=long_stop",
      "+test=recovery +seed=10",
      "+test=cdc_sweep +seed=11 +then=list_drop_replaced",
      "+test=random_configs +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fme_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/fme_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
