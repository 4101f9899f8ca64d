{
  "top": "gyula_scu",
  "files": [
    "rtl/scu_pkg.sv",
    "rtl/gyula_scu.sv",
    "rtl/scu_assembler.sv",
    "rtl/scu_clip.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_config.sv",
    "rtl/scu_csa_tree.sv",
    "rtl/scu_divide.sv",
    "rtl/scu_edge.sv",
    "rtl/scu_expander.sv",
    "rtl/scu_fp_add.sv",
    "rtl/scu_fp_cvt.sv",
    "rtl/scu_fp_fma.sv",
    "rtl/scu_fp_mul.sv",
    "rtl/scu_fp_recip.sv",
    "rtl/scu_fp_recip_seq.sv",
    "rtl/scu_output.sv",
    "rtl/scu_plane.sv",
    "rtl/scu_plane_lane.sv",
    "rtl/scu_reset_sync.sv",
    "rtl/scu_ring.sv",
    "rtl/scu_snap.sv",
    "rtl/scu_sram_record.sv",
    "rtl/scu_sram_vertex.sv",
    "rtl/scu_sync.sv",
    "rtl/scu_vertex_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "gyula_scu_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "model/scu_model_pkg.sv",
      "tb/gyula_scu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=topology +seed=1",
      "+test=cull,divide_fma +seed=1",
      "+test=polygon +seed=1",
      "+test=clip,clip_span +seed=1",
      "+test=stalls +seed=1",
      "+test=spacing +seed=1",
      "+test=config,header_timing +seed=1",
      "+test=credit_hold +seed=1",
      "+test=reset_mid +seed=1",
      "+test=reset_min,reset_order,reset_credit,reset_apply +seed=1",
      "+test=ring +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scu_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tri_interval_cycles",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
