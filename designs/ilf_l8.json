{
  "top": "ilf",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/handshake_cdc.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/read_hold.sv",
    "rtl/luma_edge_filter.sv",
    "rtl/chroma_edge_filter.sv",
    "rtl/sao_lane.sv",
    "rtl/group_collect.sv",
    "rtl/row_port.sv",
    "rtl/row_collect.sv",
    "rtl/scheduler.sv",
    "rtl/row_counters.sv",
    "rtl/ahb_regs.sv",
    "rtl/deblock_v.sv",
    "rtl/strip_delay.sv",
    "rtl/deblock_h.sv",
    "rtl/line_store.sv",
    "rtl/left_context.sv",
    "rtl/sao.sv",
    "rtl/axis_out.sv",
    "rtl/ilf.sv"
  ],
  "defines": {
    "ILF_LANES": 8
  },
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
      "tb/ilf_tb_pkg.sv",
      "tb/ilf_tb_row_core.sv",
      "tb/ilf_tb_stream_check.sv",
      "tb/ilf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=stream +case=tests/cases/s64_small +repeat=2 +gaps=30 +stalls=30 +seed=1",
      "+test=stream +case=tests/cases/s16_lag3 +lag=1 +slow=2 +slow_max=800 +gaps=10 +stalls=10 +seed=2",
      "+test=stream +case=tests/cases/s16_lag3 +slow=21 +slow_max=1200 +gaps=10 +stalls=10 +seed=3",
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
