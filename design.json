{
  "top": "str_channel",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/clock_reset.sv",
    "rtl/phy_capture.sv",
    "rtl/sample_buffer.sv",
    "rtl/correlator.sv",
    "rtl/peak_search.sv",
    "rtl/window_ctrl.sv",
    "rtl/read_align.sv",
    "rtl/fft_rx.sv",
    "rtl/config_regs.sv",
    "rtl/tone_hold.sv",
    "rtl/pilot_est.sv",
    "rtl/phase_acc.sv",
    "rtl/cordic_lane.sv",
    "rtl/eq_out.sv",
    "rtl/str_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "str_channel_tb",
    "files": [
      "tb/str_channel_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drift_later",
      "+test=drift_earlier",
      "+test=block_reset",
      "+test=reacquire",
      "+test=loop_restart",
      "+test=config",
      "+test=cadence",
      "+test=frames",
      "+test=acquisition",
      "+test=half_reset",
      "+test=double_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/str_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/str_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 34
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
