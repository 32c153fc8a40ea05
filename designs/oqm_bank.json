{
  "top": "oqm_bank",
  "files": [
    "rtl/oqm_bank.v",
    "rtl/oqm_bank_alloc.v",
    "rtl/oqm_bank_append.v",
    "rtl/oqm_bank_hol.v",
    "rtl/oqm_bank_req.v",
    "rtl/oqm_bank_state.v",
    "rtl/oqm_sram_256x64.v",
    "rtl/oqm_sram_256x32.v",
    "rtl/oqm_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vireo_oqm_tb",
    "files": [
      "rtl/oqm_cc_in.v",
      "rtl/oqm_core_table.v",
      "rtl/oqm_ctl.v",
      "rtl/oqm_desc_store.v",
      "rtl/oqm_egress.v",
      "rtl/oqm_free_fifo.v",
      "rtl/oqm_move_pool.v",
      "rtl/oqm_reset_sync.v",
      "rtl/oqm_sram_2048x39.v",
      "rtl/oqm_sram_256x256.v",
      "rtl/oqm_sync.v",
      "rtl/oqm_tag_hash.v",
      "rtl/oqm_add_tracker.v",
      "rtl/oqm_wa_in.v",
      "rtl/oqm_xbar.v",
      "rtl/vireo_oqm.v",
      "tb/oqm_ref_model.sv",
      "tb/vireo_oqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bankfull",
      "+test=overflow",
      "+test=sweep",
      "+test=move_queue",
      "+test=fullset",
      "+test=reset_flows",
      "+test=switch_storm"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/oqm_ref_model.sv",
  "macros": [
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
      "name": "fakeram7_2048x39",
      "model": [
        "tb/models/fakeram7_2048x39.v"
      ]
    },
    {
      "name": "fakeram7_256x256",
      "model": [
        "tb/models/fakeram7_256x256.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oqm_bank/level.mk",
    "sdc": [
      "constraints/oqm_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
