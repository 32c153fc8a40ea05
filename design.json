{
  "top": "vireo_oqm",
  "files": [
    "rtl/vireo_oqm.v",
    "rtl/oqm_bank.v",
    "rtl/oqm_bank_alloc.v",
    "rtl/oqm_bank_append.v",
    "rtl/oqm_bank_hol.v",
    "rtl/oqm_bank_req.v",
    "rtl/oqm_bank_state.v",
    "rtl/oqm_cc_in.v",
    "rtl/oqm_clock_gate.v",
    "rtl/oqm_core_table.v",
    "rtl/oqm_ctl.v",
    "rtl/oqm_desc_store.v",
    "rtl/oqm_egress.v",
    "rtl/oqm_free_fifo.v",
    "rtl/oqm_move_pool.v",
    "rtl/oqm_reset_sync.v",
    "rtl/oqm_sram_2048x39.v",
    "rtl/oqm_sram_256x256.v",
    "rtl/oqm_sram_256x32.v",
    "rtl/oqm_sram_256x64.v",
    "rtl/oqm_sync.v",
    "rtl/oqm_tag_hash.v",
    "rtl/oqm_add_tracker.v",
    "rtl/oqm_wa_in.v",
    "rtl/oqm_xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    },
    {
      "port": "ctl_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vireo_oqm_tb",
    "files": [
      "tb/oqm_ref_model.sv",
      "tb/vireo_oqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=registers",
      "+test=overflow",
      "+test=bankfull",
      "+test=backpressure",
      "+test=random",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_min",
      "+test=sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/oqm_ref_model.sv",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": [
        "tb/models/fakeram7_256x256.v"
      ]
    },
    {
      "name": "fakeram7_2048x39",
      "model": [
        "tb/models/fakeram7_2048x39.v"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.v"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "tb/models/fakeram7_256x32.v"
      ]
    },
    {
      "name": "oqm_bank"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vireo_oqm/level.mk",
    "sdc": [
      "constraints/vireo_oqm.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
