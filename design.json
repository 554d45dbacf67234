{
  "top": "gakyid_cmb",
  "files": [
    "rtl/cmb_clock_gate.sv",
    "rtl/cmb_sync.sv",
    "rtl/cmb_reset_sync.sv",
    "rtl/cmb_reset_retime.sv",
    "rtl/cmb_sram_2p_256x32.sv",
    "rtl/cmb_sram_1p_256x32.sv",
    "rtl/cmb_sram_1p_64x64.sv",
    "rtl/cmb_skew_fifo.sv",
    "rtl/cmb_align.sv",
    "rtl/cmb_csa_tree.sv",
    "rtl/cmb_ffe.sv",
    "rtl/cmb_combiner.sv",
    "rtl/cmb_slicer.sv",
    "rtl/cmb_branch_metric.sv",
    "rtl/cmb_acs.sv",
    "rtl/cmb_survivor.sv",
    "rtl/cmb_error.sv",
    "rtl/cmb_coef_store.sv",
    "rtl/cmb_traceback.sv",
    "rtl/cmb_out.sv",
    "rtl/cmb_apb_regs.sv",
    "rtl/gakyid_cmb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.042,
      "target_ns": 7.042
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gakyid_cmb_tb",
    "files": [
      "tb/gakyid_cmb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=skew",
      "+test=phase",
      "+test=profiles",
      "+test=sideband",
      "+test=resets +seed=2 +also=reset_crossings",
      "+test=apb +also=starvation",
      "+test=backpressure +seed=3",
      "+test=slip",
      "+test=fade",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cmb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/gakyid_cmb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
