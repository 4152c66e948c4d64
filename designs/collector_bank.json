{
  "top": "collector_bank",
  "files": [
    "rtl/bank/bank_data_store.sv",
    "rtl/bank/bank_encode.sv",
    "rtl/bank/bank_entry.sv",
    "rtl/bank/bank_lowest_one.sv",
    "rtl/bank/bank_onehot_mux.sv",
    "rtl/bank/bank_ports.sv",
    "rtl/bank/bank_round_robin.sv",
    "rtl/bank/bank_select.sv",
    "rtl/bank/bank_tracker.sv",
    "rtl/bank/collector_bank.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_bypass.sv",
    "rtl/lib/reset_synchronizer.sv",
    "rtl/lib/sram_64x256.sv",
    "rtl/lib/synchronizer.sv"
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
    "top": "zorilla_rsp_tb",
    "files": [
      "rtl/top/zorilla_pkg.sv",
      "rtl/top/ahb_registers.sv",
      "rtl/top/completion_packer.sv",
      "rtl/top/core_registers.sv",
      "rtl/top/core_reset.sv",
      "rtl/top/directory_ingress.sv",
      "rtl/top/error_counter.sv",
      "rtl/top/flit_queue.sv",
      "rtl/top/packer_input_buffer.sv",
      "rtl/top/pass_through.sv",
      "rtl/top/response_crossbar.sv",
      "rtl/top/response_port.sv",
      "rtl/top/tid_map.sv",
      "rtl/top/zorilla_rsp.sv",
      "tb/zorilla_model_pkg.sv",
      "tb/zorilla_traffic_pkg.sv",
      "tb/zorilla_ahb_pkg.sv",
      "tb/zorilla_rsp_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=traffic +seed=3",
      "+test=late",
      "+test=chain",
      "+test=full",
      "+test=nocredit",
      "+test=errors",
      "+test=contend",
      "+test=reset",
      "+test=registers",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/collector_bank_func.sdc"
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
