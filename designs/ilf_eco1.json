{
  "top": "ilf",
  "files": [
    "build/ilf_eco1/src/rtl/sync_2ff.sv",
    "build/ilf_eco1/src/rtl/reset_sync.sv",
    "build/ilf_eco1/src/rtl/clock_gate.sv",
    "build/ilf_eco1/src/rtl/handshake_cdc.sv",
    "build/ilf_eco1/src/rtl/sram_256x32.sv",
    "build/ilf_eco1/src/rtl/sram_256x64.sv",
    "build/ilf_eco1/src/rtl/sram_64x64_1r1w.sv",
    "build/ilf_eco1/src/rtl/read_hold.sv",
    "build/ilf_eco1/src/rtl/luma_edge_filter.sv",
    "build/ilf_eco1/src/rtl/chroma_edge_filter.sv",
    "build/ilf_eco1/src/rtl/sao_lane.sv",
    "build/ilf_eco1/src/rtl/group_collect.sv",
    "build/ilf_eco1/src/rtl/row_port.sv",
    "build/ilf_eco1/src/rtl/row_collect.sv",
    "build/ilf_eco1/src/rtl/scheduler.sv",
    "build/ilf_eco1/src/rtl/row_counters.sv",
    "build/ilf_eco1/src/rtl/ahb_regs.sv",
    "build/ilf_eco1/src/rtl/deblock_v.sv",
    "build/ilf_eco1/src/rtl/strip_delay.sv",
    "build/ilf_eco1/src/rtl/deblock_h.sv",
    "build/ilf_eco1/src/rtl/line_store.sv",
    "build/ilf_eco1/src/rtl/left_context.sv",
    "build/ilf_eco1/src/rtl/sao.sv",
    "build/ilf_eco1/src/rtl/axis_out.sv",
    "build/ilf_eco1/src/rtl/ilf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilf_tb",
    "files": [
      "build/ilf_eco1/src/tb/ilf_tb_pkg.sv",
      "build/ilf_eco1/src/tb/ilf_tb_row_core.sv",
      "build/ilf_eco1/src/tb/ilf_tb_stream_check.sv",
      "build/ilf_eco1/src/tb/ilf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=stream +case=tests/cases/s64_small +repeat=2 +gaps=30 +stalls=30 +seed=1",
      "+test=stream +case=tests/cases/s16_lag3 +lag=1 +slow=2 +slow_max=400 +gaps=10 +stalls=10 +seed=2",
      "+test=stream +case=tests/cases/s16_lag3 +slow=21 +slow_max=600 +gaps=10 +stalls=10 +seed=3",
      "+test=stream +case=tests/cases/s64_17rows_lag1 +slow=1 +slow_max=600 +stalls=10 +seed=4",
      "+test=stream +case=tests/cases/w4096 +gaps=10 +stalls=10 +seed=5",
      "+test=stream +case=tests/cases/sao_edges +gaps=20 +stalls=20 +seed=6",
      "+test=workload +case=tests/cases/sustained_1080p +seed=7",
      "+test=ahb +case=tests/cases/s64_small +seed=8",
      "+test=core_reset +case=tests/cases/s64_small +gaps=20 +stalls=20 +seed=9",
      "+test=hreset +case=tests/cases/s64_small +gaps=20 +stalls=20 +seed=10",
      "+test=reset_min +case=tests/cases/s64_small +seed=11",
      "+test=stress +case=tests/cases/s32_partial +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ilf_ref.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ilf.sdc"
    ]
  },
  "goal": {
    "figure": "ctu_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
