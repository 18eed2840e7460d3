{
  "top": "swf_port",
  "files": [
    "rtl/swf_pkg.sv",
    "rtl/swf_clock_gate.sv",
    "rtl/swf_egress.sv",
    "rtl/swf_egress_fifo.sv",
    "rtl/swf_egress_free.sv",
    "rtl/swf_egress_queue.sv",
    "rtl/swf_egress_window.sv",
    "rtl/swf_framer.sv",
    "rtl/swf_ingress.sv",
    "rtl/swf_ingress_queues.sv",
    "rtl/swf_ingress_slots.sv",
    "rtl/swf_port.sv",
    "rtl/swf_route.sv",
    "rtl/swf_sram_256x16.sv",
    "rtl/swf_sram_512x64.sv",
    "rtl/swf_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "swf_tb",
    "files": [
      "rtl/swf_pkg.sv",
      "rtl/swf_apb_bridge.sv",
      "rtl/swf_apb_slave.sv",
      "rtl/swf_arbiter.sv",
      "rtl/swf_arbiter_credit.sv",
      "rtl/swf_arbiter_pace.sv",
      "rtl/swf_counters.sv",
      "rtl/swf_crossbar.sv",
      "rtl/swf_maint.sv",
      "rtl/swf_regs.sv",
      "rtl/swf_reset_sync.sv",
      "rtl/swf_top.sv",
      "tb/swf_model.sv",
      "tb/swf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=cut_through",
      "+test=shares",
      "+test=replay",
      "+test=abort",
      "+test=maint",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/swf_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/swf_port.func.sdc"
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