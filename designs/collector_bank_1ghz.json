{
  "top": "collector_bank",
  "files": [
    "build/revb_eco/src/rtl/bank/bank_data_store.sv",
    "build/revb_eco/src/rtl/bank/bank_encode.sv",
    "build/revb_eco/src/rtl/bank/bank_entry.sv",
    "build/revb_eco/src/rtl/bank/bank_lowest_one.sv",
    "build/revb_eco/src/rtl/bank/bank_onehot_mux.sv",
    "build/revb_eco/src/rtl/bank/bank_ports.sv",
    "build/revb_eco/src/rtl/bank/bank_round_robin.sv",
    "build/revb_eco/src/rtl/bank/bank_select.sv",
    "build/revb_eco/src/rtl/bank/bank_tracker.sv",
    "build/revb_eco/src/rtl/bank/collector_bank.sv",
    "build/revb_eco/src/rtl/lib/clock_gate.sv",
    "build/revb_eco/src/rtl/lib/reset_bypass.sv",
    "build/revb_eco/src/rtl/lib/reset_synchronizer.sv",
    "build/revb_eco/src/rtl/lib/sram_64x256.sv",
    "build/revb_eco/src/rtl/lib/synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/revb_eco/src/rtl/top/zorilla_pkg.sv",
      "build/revb_eco/src/rtl/top/ahb_registers.sv",
      "build/revb_eco/src/rtl/top/completion_packer.sv",
      "build/revb_eco/src/rtl/top/core_registers.sv",
      "build/revb_eco/src/rtl/top/core_reset.sv",
      "build/revb_eco/src/rtl/top/directory_ingress.sv",
      "build/revb_eco/src/rtl/top/error_counter.sv",
      "build/revb_eco/src/rtl/top/flit_queue.sv",
      "build/revb_eco/src/rtl/top/packer_input_buffer.sv",
      "build/revb_eco/src/rtl/top/pass_through.sv",
      "build/revb_eco/src/rtl/top/response_crossbar.sv",
      "build/revb_eco/src/rtl/top/response_port.sv",
      "build/revb_eco/src/rtl/top/tid_map.sv",
      "build/revb_eco/src/rtl/top/zorilla_rsp.sv",
      "build/revb_eco/src/tb/zorilla_model_pkg.sv",
      "build/revb_eco/src/tb/zorilla_traffic_pkg.sv",
      "build/revb_eco/src/tb/zorilla_ahb_pkg.sv",
      "build/revb_eco/src/tb/zorilla_rsp_tb.sv"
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
      "constraints/collector_bank_1ghz_func.sdc"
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
