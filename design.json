{
  "top": "jade",
  "files": [
    "rtl/jade_bank.sv",
    "rtl/jade_clock_gate.sv",
    "rtl/jade_cov.sv",
    "rtl/jade_cov_lane.sv",
    "rtl/jade_cov_load.sv",
    "rtl/jade_cov_window.sv",
    "rtl/jade_engine.sv",
    "rtl/jade_engine_angle.sv",
    "rtl/jade_engine_lane.sv",
    "rtl/jade_engine_regfile.sv",
    "rtl/jade_engine_sequencer.sv",
    "rtl/jade_handshake.sv",
    "rtl/jade_inbuf.sv",
    "rtl/jade_out.sv",
    "rtl/jade_out_cordic.sv",
    "rtl/jade_out_core.sv",
    "rtl/jade_out_divider.sv",
    "rtl/jade_out_fetch.sv",
    "rtl/jade_out_frame.sv",
    "rtl/jade_out_mac.sv",
    "rtl/jade_out_regfile.sv",
    "rtl/jade_out_rom.sv",
    "rtl/jade_regs.sv",
    "rtl/jade_regs_bus.sv",
    "rtl/jade_regs_core.sv",
    "rtl/jade_reset_sync.sv",
    "rtl/jade_stream_in.sv",
    "rtl/jade_sync.sv",
    "rtl/jade.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jade_tb",
    "files": [
      "tb/jade_tb_pkg.sv",
      "tb/jade_tb_axis_checker.sv",
      "tb/jade_tb_ahb_checker.sv",
      "tb/jade_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=handshake_fabric",
      "+test=handshake_core"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/jade.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jade/config.mk",
    "sdc": [
      "constraints/jade_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_estimate_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
