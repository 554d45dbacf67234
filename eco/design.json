{
  "top": "gakyid_cmb",
  "files": [
    "build/eco/rtl/cmb_clock_gate.sv",
    "build/eco/rtl/cmb_sync.sv",
    "build/eco/rtl/cmb_reset_sync.sv",
    "build/eco/rtl/cmb_reset_retime.sv",
    "build/eco/rtl/cmb_sram_2p_256x32.sv",
    "build/eco/rtl/cmb_sram_1p_256x32.sv",
    "build/eco/rtl/cmb_sram_1p_64x64.sv",
    "build/eco/rtl/cmb_skew_fifo.sv",
    "build/eco/rtl/cmb_align.sv",
    "build/eco/rtl/cmb_csa_tree.sv",
    "build/eco/rtl/cmb_ffe.sv",
    "build/eco/rtl/cmb_combiner.sv",
    "build/eco/rtl/cmb_slicer.sv",
    "build/eco/rtl/cmb_branch_metric.sv",
    "build/eco/rtl/cmb_acs.sv",
    "build/eco/rtl/cmb_survivor.sv",
    "build/eco/rtl/cmb_error.sv",
    "build/eco/rtl/cmb_coef_store.sv",
    "build/eco/rtl/cmb_traceback.sv",
    "build/eco/rtl/cmb_out.sv",
    "build/eco/rtl/cmb_apb_regs.sv",
    "build/eco/rtl/gakyid_cmb.sv"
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
      "build/eco/tb/gakyid_cmb_tb.sv"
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
      "+test=profiles +eco=margin",
      "+test=sideband +eco=margin_swap",
      "+test=resets +seed=2 +also=reset_crossings",
      "+test=apb +also=starvation",
      "+test=backpressure +seed=3 +eco=margin_resets",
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
