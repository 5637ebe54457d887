{
  "top": "vdfll",
  "files": [
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x32.v",
    "rtl/sram_256x32.v",
    "rtl/dump1_port.v",
    "rtl/sample_capture.v",
    "rtl/sample_ring.v",
    "rtl/correlator.v",
    "rtl/residual_packer.v",
    "rtl/matrix_array.v",
    "rtl/filter_sequencer.v",
    "rtl/assist_receiver.v",
    "rtl/result_sender.v",
    "rtl/apb_registers.v",
    "rtl/channel_context.v",
    "rtl/seq_divider.v",
    "rtl/reciprocal.v",
    "rtl/matrix_control.v",
    "rtl/vdfll.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_fe",
      "period_ns": 61.035,
      "target_ns": 61.035
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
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
    "top": "vdfll_tb",
    "files": [
      "tb/vdfll_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=replays_r1",
      "+test=replays_r0",
      "+test=running",
      "+test=reset_each",
      "+test=reset_min",
      "+test=reset_fe_sweep",
      "+test=assist_errors",
      "+test=backpressure",
      "+test=handover",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdfll_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ms_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
