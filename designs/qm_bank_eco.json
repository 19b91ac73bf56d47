{
  "top": "qm_bank",
  "files": [
    "build/eco/src/rtl/qm_pkg.sv",
    "build/eco/src/rtl/qm_clock_gate.sv",
    "build/eco/src/rtl/qm_ram_128x64.sv",
    "build/eco/src/rtl/qm_bank_ingress.sv",
    "build/eco/src/rtl/qm_link_subbank.sv",
    "build/eco/src/rtl/qm_state.sv",
    "build/eco/src/rtl/qm_summary.sv",
    "build/eco/src/rtl/qm_pool.sv",
    "build/eco/src/rtl/qm_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qm_slice_tb",
    "files": [
      "build/eco/src/rtl/qm_sync.sv",
      "build/eco/src/rtl/qm_reset_sync.sv",
      "build/eco/src/rtl/qm_alloc.sv",
      "build/eco/src/rtl/qm_enqueue.sv",
      "build/eco/src/rtl/qm_queue_table.sv",
      "build/eco/src/rtl/qm_dequeue.sv",
      "build/eco/src/rtl/qm_free.sv",
      "build/eco/src/rtl/qm_bank_router.sv",
      "build/eco/src/rtl/qm_core_regs.sv",
      "build/eco/src/rtl/qm_apb.sv",
      "build/eco/src/rtl/qm_event_counters.sv",
      "build/eco/src/rtl/qm_slice.sv",
      "build/eco/src/model/fakeregfile_128x64.sv",
      "build/eco/src/model/qm_ref_model.sv",
      "build/eco/src/tb/qm_slice_tb.sv"
    ],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=deq_loop +seed=2",
      "+test=multicast +seed=3",
      "+test=full +seed=4",
      "+test=lanes +seed=5",
      "+test=apb +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=8",
      "+test=reset_both +seed=9",
      "+test=state_word +seed=10",
      "+test=link_word,update_head,link_hold +seed=11",
      "+test=link_credit,free_order +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qm_bank/config.mk",
    "sdc": [
      "constraints/qm_bank_func.sdc"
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
