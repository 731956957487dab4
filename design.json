{
  "top": "l15",
  "files": [
    "rtl/l15_pkg.sv",
    "rtl/l15.sv",
    "rtl/l15_apb_slave.sv",
    "rtl/l15_axi_ar.sv",
    "rtl/l15_bank.sv",
    "rtl/l15_bank_arb.sv",
    "rtl/l15_bank_inq.sv",
    "rtl/l15_bank_mshr.sv",
    "rtl/l15_bank_pipe.sv",
    "rtl/l15_bank_replay.sv",
    "rtl/l15_bank_state.sv",
    "rtl/l15_fill_buf.sv",
    "rtl/l15_fill_deliver.sv",
    "rtl/l15_icg.sv",
    "rtl/l15_regs.sv",
    "rtl/l15_req_port.sv",
    "rtl/l15_reset.sv",
    "rtl/l15_rsp_net.sv",
    "rtl/l15_rsp_port.sv",
    "rtl/l15_rsp_queue.sv",
    "rtl/l15_spine.sv",
    "rtl/l15_sram_data.sv",
    "rtl/l15_sram_fill.sv",
    "rtl/l15_sram_tag.sv",
    "rtl/l15_sync.sv",
    "rtl/l15_sync_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l15_tb",
    "files": [
      "model/macro/fakeram7_64x256.sv",
      "model/macro/fakeram7_64x28.sv",
      "model/macro/fakeram_256x128.sv",
      "model/l15_ref_model.sv",
      "tb/l15_tb_pkg.sv",
      "tb/l15_tb_core.sv",
      "tb/l15_tb_l2.sv",
      "tb/l15_tb_apb.sv",
      "tb/l15_tb_monitor.sv",
      "tb/l15_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2 +l2=hostile",
      "+test=merge",
      "+test=invalidate",
      "+test=pins",
      "+test=starve",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/l15_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_64x28",
    "l15_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/l15.sdc"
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
