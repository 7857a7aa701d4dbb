{
  "top": "vanth_stb",
  "files": [
    "rtl/stb_clock_gate.sv",
    "rtl/stb_reset_sync.sv",
    "rtl/stb_sram_bank.sv",
    "rtl/stb_line_entries.sv",
    "rtl/stb_tag_queue.sv",
    "rtl/stb_store_pipe.sv",
    "rtl/stb_load_pipe.sv",
    "rtl/stb_bank_arbiter.sv",
    "rtl/stb_drain.sv",
    "rtl/stb_cfg.sv",
    "rtl/vanth_stb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vanth_stb_tb",
    "files": [
      "tb/vanth_stb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=capability",
      "+test=contention",
      "+test=visibility",
      "+test=flush",
      "+test=config",
      "+test=resets",
      "+test=requests",
      "+test=ordering",
      "+test=no_forward,no_cap_forward"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/stb_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vanth_stb_func.sdc"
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
