{
  "top": "qm_bank",
  "files": [
    "rtl/qm_pkg.sv",
    "rtl/qm_clock_gate.sv",
    "rtl/qm_ram_128x64.sv",
    "rtl/qm_bank_ingress.sv",
    "rtl/qm_link_subbank.sv",
    "rtl/qm_state.sv",
    "rtl/qm_summary.sv",
    "rtl/qm_pool.sv",
    "rtl/qm_bank.sv"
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
      "rtl/qm_sync.sv",
      "rtl/qm_reset_sync.sv",
      "rtl/qm_alloc.sv",
      "rtl/qm_enqueue.sv",
      "rtl/qm_queue_table.sv",
      "rtl/qm_dequeue.sv",
      "rtl/qm_free.sv",
      "rtl/qm_bank_router.sv",
      "rtl/qm_core_regs.sv",
      "rtl/qm_apb.sv",
      "rtl/qm_event_counters.sv",
      "rtl/qm_slice.sv",
      "model/fakeregfile_128x64.sv",
      "model/qm_ref_model.sv",
      "tb/qm_slice_tb.sv"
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
