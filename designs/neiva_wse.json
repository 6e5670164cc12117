{
  "top": "neiva_wse",
  "files": [
    "rtl/wse_sram_512x64.v",
    "rtl/wse_clock_gate.v",
    "rtl/wse_reset_sync.v",
    "rtl/stripe_window.v",
    "rtl/stripe_arrow.v",
    "rtl/stripe_plateau.v",
    "rtl/stripe_halo.v",
    "rtl/stripe_jump.v",
    "rtl/stripe_xbar_port.v",
    "rtl/stripe_io.v",
    "rtl/stripe_control.v",
    "rtl/stripe_bist.v",
    "rtl/wse_stripe.v",
    "rtl/wse_sram_256x32.v",
    "rtl/wse_sync.v",
    "rtl/wse_clock_mux.v",
    "rtl/wse_loader.v",
    "rtl/wse_xbar.v",
    "rtl/wse_marker_table.v",
    "rtl/wse_labeler.v",
    "rtl/wse_mbist.v",
    "rtl/wse_csr.v",
    "rtl/wse_sequencer.v",
    "rtl/neiva_wse.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "neiva_wse_tb",
    "files": [
      "tb/wse_stream_checker.sv",
      "tb/wse_csr_checker.sv",
      "tb/neiva_wse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=linescan,mixed_height,last_pause",
      "+test=idle,framing",
      "+test=backpressure +seed=1",
      "+test=seeds",
      "+test=residue,uniform",
      "+test=reset_core,reset_list_write,bist_late_write,bist_reset_write",
      "+test=reset_reg,framing_stray,reset_both_write",
      "+test=mbist,bist_last_beat",
      "+test=registers,framing_switch",
      "+test=backpressure,bist_list_write +seed=2",
      "+test=realign,framing_discard"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "wse_stripe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/neiva_wse/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
