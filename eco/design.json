{
  "top": "sayama_aa",
  "files": [
    "build/eco/src/rtl/aa_slice.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/depth_test.v",
    "build/eco/src/rtl/frag_fifo.v",
    "build/eco/src/rtl/frag_station.v",
    "build/eco/src/rtl/free_map.v",
    "build/eco/src/rtl/gated_register.v",
    "build/eco/src/rtl/head_ram.v",
    "build/eco/src/rtl/insert_ctrl.v",
    "build/eco/src/rtl/pix_station.v",
    "build/eco/src/rtl/pool_ram.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/resolve.v",
    "build/eco/src/rtl/return_lanes.v",
    "build/eco/src/rtl/secded_dec.v",
    "build/eco/src/rtl/secded_enc.v",
    "build/eco/src/rtl/axi_regs.v",
    "build/eco/src/rtl/err_counters.v",
    "build/eco/src/rtl/frag_ingress.v",
    "build/eco/src/rtl/pix_egress.v",
    "build/eco/src/rtl/return_egress.v",
    "build/eco/src/rtl/sayama_aa.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.4,
      "target_ns": 8.4
    },
    {
      "port": "axi_clk",
      "period_ns": 16.8,
      "target_ns": 16.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sayama_aa_tb",
    "files": [
      "build/eco/src/tb/tb_fault_pkg.sv",
      "build/eco/src/tb/aa_ref_pkg.sv",
      "build/eco/src/tb/sayama_aa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=pixel",
      "+test=insert",
      "+test=pool",
      "+test=protocol",
      "+test=ecc",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=irq"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/aa_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "aa_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sayama_aa/config.mk",
    "sdc": [
      "constraints/sayama_aa_func.sdc",
      "constraints/sayama_aa_irq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Designing and Testing a Radiation Hardened 8051-like Micro-controller, section III.B"
    ]
  }
}
