{
  "top": "attn_tile",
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
    "rtl/attn_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "attn_top_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/sram_256x128.sv",
      "rtl/attn_front_end.sv",
      "rtl/attn_sram_seq.sv",
      "rtl/attn_value_dist.sv",
      "rtl/attn_collector.sv",
      "rtl/attn_act_pass.sv",
      "rtl/attn_ring_node.sv",
      "rtl/attn_top.sv",
      "tb/attn_tb_pkg.sv",
      "tb/attn_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_r0_c0",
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
      "+test=fill_after_reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/attn_tile/func.sdc",
      "constraints/attn_tile/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
