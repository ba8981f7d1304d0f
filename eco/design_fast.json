{
  "top": "dharwad_dfr",
  "files": [
    "build/eco/rtl/dfr_clock_gate.sv",
    "build/eco/rtl/dfr_clock_mux.sv",
    "build/eco/rtl/dfr_sync.sv",
    "build/eco/rtl/dfr_reset_sync.sv",
    "build/eco/rtl/dfr_clock_switch.sv",
    "build/eco/rtl/dfr_sram_64x64.sv",
    "build/eco/rtl/dfr_ingress.sv",
    "build/eco/rtl/dfr_position.sv",
    "build/eco/rtl/dfr_correlator.sv",
    "build/eco/rtl/dfr_lock.sv",
    "build/eco/rtl/dfr_extract.sv",
    "build/eco/rtl/dfr_pilot_fifo.sv",
    "build/eco/rtl/dfr_train_fifo.sv",
    "build/eco/rtl/dfr_compact.sv",
    "build/eco/rtl/dfr_elastic.sv",
    "build/eco/rtl/dfr_egress.sv",
    "build/eco/rtl/dfr_event_counter.sv",
    "build/eco/rtl/dfr_apb_regs.sv",
    "build/eco/rtl/dharwad_dfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.855615,
      "target_ns": 0.855615
    },
    {
      "port": "clk_b",
      "period_ns": 1.1429,
      "target_ns": 1.1429
    },
    {
      "port": "clk_fec",
      "period_ns": 0.855615,
      "target_ns": 0.855615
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
      "build/eco/tb/dfr_model_pkg.sv",
      "build/eco/tb/dfr_fec_divider.sv",
      "build/eco/tb/dharwad_dfr_tb.sv"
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
  "model": "build/eco/tb/dfr_model_pkg.sv",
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
