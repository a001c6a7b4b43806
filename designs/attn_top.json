{
  "top": "attn_top",
  "files": [
    "rtl/attn_interp_table.sv",
    "rtl/attn_recip_table.sv",
    "rtl/clock_gate.sv",
    "rtl/attn_exponent.sv",
    "rtl/attn_lane.sv",
    "rtl/attn_rowsum.sv",
    "rtl/attn_snapshot.sv",
    "rtl/attn_reciprocal.sv",
    "rtl/attn_normalizer.sv",
    "rtl/attn_tile.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x128.sv",
    "rtl/attn_front_end.sv",
    "rtl/attn_sram_seq.sv",
    "rtl/attn_value_dist.sv",
    "rtl/attn_collector.sv",
    "rtl/attn_act_pass.sv",
    "rtl/attn_ring_node.sv",
    "rtl/attn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "attn_top_tb",
    "files": [
      "tb/attn_tb_pkg.sv",
      "tb/attn_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +ring_ps=10037",
      "+test=random +seed=2 +ring_ps=9973",
      "+test=extremes +seed=3",
      "+test=backpressure +seed=4",
      "+test=ring +seed=5 +ring_ps=10013",
      "+test=resets +seed=6 +ring_ps=10031 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=short_rows +seed=7",
      "+test=fill_errors +seed=8",
      "+test=fill_timing +seed=9",
      "+test=vectors +seed=10",
      "+test=reset_seen +seed=11 +ring_ps=10000 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [
    "attn_tile",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/attn_top/func.sdc",
      "constraints/attn_top/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_keys_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
