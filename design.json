{
  "top": "dharwad_dfr",
  "files": [
    "rtl/dfr_clock_gate.sv",
    "rtl/dfr_clock_mux.sv",
    "rtl/dfr_sync.sv",
    "rtl/dfr_reset_sync.sv",
    "rtl/dfr_clock_switch.sv",
    "rtl/dfr_sram_64x64.sv",
    "rtl/dfr_ingress.sv",
    "rtl/dfr_position.sv",
    "rtl/dfr_correlator.sv",
    "rtl/dfr_lock.sv",
    "rtl/dfr_extract.sv",
    "rtl/dfr_pilot_fifo.sv",
    "rtl/dfr_train_fifo.sv",
    "rtl/dfr_compact.sv",
    "rtl/dfr_elastic.sv",
    "rtl/dfr_egress.sv",
    "rtl/dfr_event_counter.sv",
    "rtl/dfr_apb_regs.sv",
    "rtl/dharwad_dfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "clk_b",
      "period_ns": 1.1429,
      "target_ns": 1.1429
    },
    {
      "port": "clk_fec",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_rx_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fec_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dharwad_dfr_tb",
    "files": [
      "tb/dfr_model_pkg.sv",
      "tb/dfr_fec_divider.sv",
      "tb/dharwad_dfr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ps/1fs",
    "plusargs": [
      "+test=workload",
      "+test=mode_b",
      "+test=pilots",
      "+test=training",
      "+test=backpressure",
      "+test=misses",
      "+test=resets",
      "+test=rate_switch",
      "+test=apb",
      "+test=framing_ends",
      "+test=elastic",
      "+test=lock_tuning"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dfr_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func_a.sdc"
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
