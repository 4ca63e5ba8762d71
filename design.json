{
  "top": "sayama_aa",
  "files": [
    "rtl/aa_slice.v",
    "rtl/clock_gate.v",
    "rtl/depth_test.v",
    "rtl/frag_fifo.v",
    "rtl/frag_station.v",
    "rtl/free_map.v",
    "rtl/gated_register.v",
    "rtl/head_ram.v",
    "rtl/insert_ctrl.v",
    "rtl/pix_station.v",
    "rtl/pool_ram.v",
    "rtl/reset_sync.v",
    "rtl/resolve.v",
    "rtl/return_lanes.v",
    "rtl/secded_dec.v",
    "rtl/secded_enc.v",
    "rtl/axi_regs.v",
    "rtl/err_counters.v",
    "rtl/frag_ingress.v",
    "rtl/pix_egress.v",
    "rtl/return_egress.v",
    "rtl/sayama_aa.v"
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
      "tb/tb_fault_pkg.sv",
      "tb/aa_ref_pkg.sv",
      "tb/sayama_aa_tb.sv"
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
  "model": "tb/aa_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "aa_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sayama_aa/config.mk",
    "sdc": [
      "constraints/sayama_aa_func.sdc"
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