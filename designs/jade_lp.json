{
  "top": "jade",
  "files": [
    "build/jade_lp/src/rtl/jade_bank.sv",
    "build/jade_lp/src/rtl/jade_clock_gate.sv",
    "build/jade_lp/src/rtl/jade_cov.sv",
    "build/jade_lp/src/rtl/jade_cov_lane.sv",
    "build/jade_lp/src/rtl/jade_cov_load.sv",
    "build/jade_lp/src/rtl/jade_cov_window.sv",
    "build/jade_lp/src/rtl/jade_engine.sv",
    "build/jade_lp/src/rtl/jade_engine_angle.sv",
    "build/jade_lp/src/rtl/jade_engine_lane.sv",
    "build/jade_lp/src/rtl/jade_engine_regfile.sv",
    "build/jade_lp/src/rtl/jade_engine_sequencer.sv",
    "build/jade_lp/src/rtl/jade_handshake.sv",
    "build/jade_lp/src/rtl/jade_inbuf.sv",
    "build/jade_lp/src/rtl/jade_out.sv",
    "build/jade_lp/src/rtl/jade_out_cordic.sv",
    "build/jade_lp/src/rtl/jade_out_core.sv",
    "build/jade_lp/src/rtl/jade_out_divider.sv",
    "build/jade_lp/src/rtl/jade_out_fetch.sv",
    "build/jade_lp/src/rtl/jade_out_frame.sv",
    "build/jade_lp/src/rtl/jade_out_mac.sv",
    "build/jade_lp/src/rtl/jade_out_regfile.sv",
    "build/jade_lp/src/rtl/jade_out_rom.sv",
    "build/jade_lp/src/rtl/jade_regs.sv",
    "build/jade_lp/src/rtl/jade_regs_bus.sv",
    "build/jade_lp/src/rtl/jade_regs_core.sv",
    "build/jade_lp/src/rtl/jade_reset_sync.sv",
    "build/jade_lp/src/rtl/jade_stream_in.sv",
    "build/jade_lp/src/rtl/jade_sync.sv",
    "build/jade_lp/src/rtl/jade.sv"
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
      "build/jade_lp/src/tb/jade_tb_pkg.sv",
      "build/jade_lp/src/tb/jade_tb_axis_checker.sv",
      "build/jade_lp/src/tb/jade_tb_ahb_checker.sv",
      "build/jade_lp/src/tb/jade_tb.sv"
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
      "+test=handshake_core",
      "+test=ready"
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
    "config": "flow/jade_lp/config.mk",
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
