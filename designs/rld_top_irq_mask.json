{
  "top": "rld_top",
  "files": [
    "build/eco/irq_mask/tree/rtl/rld_pkg.sv",
    "build/eco/irq_mask/tree/rtl/rld_clock_gate.sv",
    "build/eco/irq_mask/tree/rtl/rld_sram_256x64.sv",
    "build/eco/irq_mask/tree/rtl/rld_regfile_64x64.sv",
    "build/eco/irq_mask/tree/rtl/rld_regfile_128x64.sv",
    "build/eco/irq_mask/tree/rtl/rld_ingress.sv",
    "build/eco/irq_mask/tree/rtl/rld_packet_queue.sv",
    "build/eco/irq_mask/tree/rtl/rld_skim_window.sv",
    "build/eco/irq_mask/tree/rtl/rld_skim_size.sv",
    "build/eco/irq_mask/tree/rtl/rld_skim.sv",
    "build/eco/irq_mask/tree/rtl/rld_dispatch.sv",
    "build/eco/irq_mask/tree/rtl/rld_lane_queue.sv",
    "build/eco/irq_mask/tree/rtl/rld_lane_funnel.sv",
    "build/eco/irq_mask/tree/rtl/rld_lane_compute.sv",
    "build/eco/irq_mask/tree/rtl/rld_lane.sv",
    "build/eco/irq_mask/tree/rtl/rld_age_order.sv",
    "build/eco/irq_mask/tree/rtl/rld_bank_xbar.sv",
    "build/eco/irq_mask/tree/rtl/rld_row_free.sv",
    "build/eco/irq_mask/tree/rtl/rld_reorder.sv",
    "build/eco/irq_mask/tree/rtl/rld_part.sv",
    "build/eco/irq_mask/tree/rtl/rld_reset_pipe.sv",
    "build/eco/irq_mask/tree/rtl/rld_ingress_steer.sv",
    "build/eco/irq_mask/tree/rtl/rld_credit_counter.sv",
    "build/eco/irq_mask/tree/rtl/rld_egress_link.sv",
    "build/eco/irq_mask/tree/rtl/rld_egress_fifo.sv",
    "build/eco/irq_mask/tree/rtl/rld_packer.sv",
    "build/eco/irq_mask/tree/rtl/rld_egress_arbiter.sv",
    "build/eco/irq_mask/tree/rtl/rld_status.sv",
    "build/eco/irq_mask/tree/rtl/rld_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rld_tb",
    "files": [
      "build/eco/irq_mask/tree/tb/rld_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=encodings_unsigned",
      "+test=encodings_signed",
      "+test=long_runs",
      "+test=short_runs",
      "+test=delta_varints",
      "+test=backpressure",
      "+test=fill",
      "+test=config",
      "+test=packet_ends",
      "+test=window",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/irq_mask/tree/model/rld_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "rld_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rld_top/setup.tcl",
    "sdc": [
      "constraints/rld_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_values_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
