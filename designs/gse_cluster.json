{
  "top": "gse_cluster",
  "files": [
    "rtl/gse_clock_gate.sv",
    "rtl/gse_fifo.sv",
    "rtl/gse_context_bank.sv",
    "rtl/gse_filter_bank.sv",
    "rtl/gse_filter.sv",
    "rtl/gse_scorer.sv",
    "rtl/gse_sorter.sv",
    "rtl/gse_beam_match.sv",
    "rtl/gse_merge.sv",
    "rtl/gse_request_queue.sv",
    "rtl/gse_result_buffer.sv",
    "rtl/gse_first_one.sv",
    "rtl/gse_slot_table.sv",
    "rtl/gse_engine.sv",
    "rtl/gse_reset_sync.sv",
    "rtl/gse_clock_divider.sv",
    "rtl/gse_query_intake.sv",
    "rtl/gse_dispatch_stage.sv",
    "rtl/gse_dispatch.sv",
    "rtl/gse_result_stage.sv",
    "rtl/gse_stat_counters.sv",
    "rtl/gse_csr.sv",
    "rtl/gse_cluster.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gse_cluster_tb",
    "files": [
      "tb/gse_bench_pkg.sv",
      "tb/gse_graph_memory.sv",
      "tb/gse_query_source.sv",
      "tb/gse_result_sink.sv",
      "tb/gse_axil_master.sv",
      "tb/gse_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=drain",
      "+test=fairness",
      "+test=deadlock",
      "+test=registers",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=reset_length",
      "+test=min_reset",
      "+test=power_up +verilator+rand+reset+2"
    ]
  },
  "flow": {
    "config": "flow/gse_cluster/config.mk",
    "sdc": [
      "constraints/gse_cluster.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/gse_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "gse_engine"
  ],
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
