{
  "top": "barometer_uge",
  "files": [
    "rtl/uge_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/fb_unpack.sv",
    "rtl/givens_decomp.sv",
    "rtl/bank_writer.sv",
    "rtl/pass_seq.sv",
    "rtl/pair_xbar.sv",
    "rtl/corr_lane.sv",
    "rtl/orth_norm.sv",
    "rtl/group_former.sv",
    "rtl/ahb_regs.sv",
    "rtl/barometer_uge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "barometer_uge_tb",
    "files": [
      "tb/uge_ref_pkg.sv",
      "tb/uge_ahb_master.sv",
      "tb/uge_feedback_source.sv",
      "tb/barometer_uge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=reports",
      "+test=codes",
      "+test=groups",
      "+test=ordering",
      "+test=settings",
      "+test=resets",
      "+test=handshake +seed=1",
      "+test=handshake +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/uge_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/barometer_uge.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
