{
  "top": "ammolite_dte",
  "files": [
    "rtl/dte_pkg.sv",
    "rtl/dte_sync.sv",
    "rtl/dte_reset_sync.sv",
    "rtl/dte_clock_gate.sv",
    "rtl/dte_clock_mux.sv",
    "rtl/dte_timebase.sv",
    "rtl/dte_apb_bridge.sv",
    "rtl/dte_regs.sv",
    "rtl/dte_rf_64x64.sv",
    "rtl/dte_cmd_capture.sv",
    "rtl/dte_shadow.sv",
    "rtl/dte_history.sv",
    "rtl/dte_rank_timing.sv",
    "rtl/dte_record.sv",
    "rtl/dte_subchannel.sv",
    "rtl/dte_trigger.sv",
    "rtl/dte_window.sv",
    "rtl/dte_packer.sv",
    "rtl/dte_sram_256x64.sv",
    "rtl/dte_trace_buffer.sv",
    "rtl/dte_drain.sv",
    "rtl/dte_async_fifo.sv",
    "rtl/dte_axis_out.sv",
    "rtl/ammolite_dte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "trc_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ammolite_dte_tb",
    "files": [
      "tb/dte_reference_pkg.sv",
      "tb/ammolite_dte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_sweep",
      "+test=history",
      "+test=multibank",
      "+test=loss",
      "+test=policy",
      "+test=flags",
      "+test=idle",
      "+test=bypass",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dte_reference_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func/ammolite_dte.sdc"
    ]
  },
  "goal": {
    "figure": "bench_commands_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
