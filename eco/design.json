{
  "top": "iecc",
  "files": [
    "build/eco/src/rtl/iecc_pkg.sv",
    "build/eco/src/rtl/iecc_sync.sv",
    "build/eco/src/rtl/iecc_rst_sync.sv",
    "build/eco/src/rtl/iecc_clk_gate.sv",
    "build/eco/src/rtl/iecc_clk_or.sv",
    "build/eco/src/rtl/iecc_clk_and.sv",
    "build/eco/src/rtl/iecc_clk_ctrl.sv",
    "build/eco/src/rtl/iecc_rf_128x64.sv",
    "build/eco/src/rtl/iecc_rf_64x64.sv",
    "build/eco/src/rtl/iecc_secded_enc.sv",
    "build/eco/src/rtl/iecc_secded_dec.sv",
    "build/eco/src/rtl/iecc_mapper.sv",
    "build/eco/src/rtl/iecc_req_in.sv",
    "build/eco/src/rtl/iecc_req_queue.sv",
    "build/eco/src/rtl/iecc_wbuf.sv",
    "build/eco/src/rtl/iecc_ccache.sv",
    "build/eco/src/rtl/iecc_sched.sv",
    "build/eco/src/rtl/iecc_wpath.sv",
    "build/eco/src/rtl/iecc_merge.sv",
    "build/eco/src/rtl/iecc_rpath.sv",
    "build/eco/src/rtl/iecc_regs.sv",
    "build/eco/src/rtl/iecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_hi",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "ck_lo",
      "period_ns": 2.133333,
      "target_ns": 2.133333
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iecc_tb",
    "files": [
      "build/eco/src/tb/iecc_tb_pkg.sv",
      "build/eco/src/tb/iecc_ref_model.sv",
      "build/eco/src/tb/iecc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=hazard",
      "+test=miss_hit",
      "+test=rate_switch +seed=4",
      "+test=reset_ctl +seed=5",
      "+test=reset_ahb +seed=6",
      "+test=regs +scan_registers",
      "+test=cache",
      "+test=wbuf_fill +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/iecc_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/iecc_func_hi.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
