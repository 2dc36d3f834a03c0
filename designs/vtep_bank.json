{
  "top": "vtep_bank",
  "files": [
    "rtl/vtep_pkg.sv",
    "rtl/vtep_bank.sv",
    "rtl/vtep_sram.sv",
    "rtl/vtep_secded_encode.sv",
    "rtl/vtep_way_check.sv",
    "rtl/vtep_hit_bits.sv",
    "rtl/vtep_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vtep_tb",
    "files": [
      "rtl/vtep_pkg.sv",
      "rtl/vtep_command_sync.sv",
      "rtl/vtep_decide.sv",
      "rtl/vtep_engine.sv",
      "rtl/vtep_ingress.sv",
      "rtl/vtep_insert_filter.sv",
      "rtl/vtep_learner.sv",
      "rtl/vtep_lookup_pool.sv",
      "rtl/vtep_md_stage.sv",
      "rtl/vtep_notify_queue.sv",
      "rtl/vtep_regs.sv",
      "rtl/vtep_request_crossbar.sv",
      "rtl/vtep_reset_sync.sv",
      "rtl/vtep_response_crossbar.sv",
      "rtl/vtep_result_buffer.sv",
      "rtl/vtep_result_group.sv",
      "rtl/vtep_scheduler.sv",
      "rtl/vtep_sweep.sv",
      "rtl/vtep_sync.sv",
      "tb/vtep_tb_pkg.sv",
      "tb/vtep_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=displace",
      "+test=sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vtep_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/vtep_bank.sdc",
      "constraints/vtep_bank_shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
