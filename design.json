{
  "top": "castine_inj",
  "files": [
    "rtl/inj_sync2.sv",
    "rtl/inj_reset_sync.sv",
    "rtl/inj_clock_gate.sv",
    "rtl/inj_ram_256x64.sv",
    "rtl/inj_ram_256x128.sv",
    "rtl/inj_ram_64x28.sv",
    "rtl/inj_ram_256x32.sv",
    "rtl/inj_regfile_128x64.sv",
    "rtl/inj_regfile_32x46.sv",
    "rtl/inj_apb_regs.sv",
    "rtl/inj_ws_pipe.sv",
    "rtl/inj_ce_rx.sv",
    "rtl/inj_stage.sv",
    "rtl/inj_lookup.sv",
    "rtl/inj_grant.sv",
    "rtl/inj_link_tx.sv",
    "rtl/inj_pick_lowest.sv",
    "rtl/inj_retry.sv",
    "rtl/inj_notice_fifo.sv",
    "rtl/inj_recompute_extend.sv",
    "rtl/inj_recompute_flags.sv",
    "rtl/inj_recompute.sv",
    "rtl/castine_inj.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "castine_inj_tb",
    "files": [
      "tb/castine_inj_tb_pkg.sv",
      "model/castine_inj_model_apb.sv",
      "model/castine_inj_model.sv",
      "sim/macros/fakeram_256x64.v",
      "sim/macros/fakeram_256x128.v",
      "sim/macros/fakeram7_64x28.v",
      "sim/macros/fakeram7_256x32.v",
      "sim/macros/fakeregfile_128x64.v",
      "sim/macros/fakeregfile_32x46.v",
      "tb/castine_inj_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=one_class",
      "+test=latency",
      "+test=weights",
      "+test=retry",
      "+test=recompute",
      "+test=resets",
      "+test=review",
      "+test=credit_reset",
      "+test=resync_floor",
      "+test=drain_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/castine_inj_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/platform.tcl",
    "sdc": [
      "constraints/castine_inj.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
