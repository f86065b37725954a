{
  "top": "fdeq",
  "files": [
    "rtl/common/fdeq_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdeq_tb",
    "files": [
      "tb/fdeq_tb_reference.sv",
      "tb/fdeq_tb_state.sv",
      "tb/fdeq_tb_source.sv",
      "tb/fdeq_tb_neighbor.sv",
      "tb/fdeq_tb_monitor.sv",
      "tb/fdeq_tb_host.sv",
      "tb/fdeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dsp_reset",
      "+test=cfg_reset",
      "+test=snapshot",
      "+test=error_late",
      "+test=error_gap",
      "+test=taps",
      "+test=lane_gating",
      "+test=register_port",
      "+test=update_loop",
      "+test=update_loop_burst",
      "+test=pending_first"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fdeq_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fdeq_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdeq/settings.tcl",
    "sdc": [
      "constraints/fdeq.func.sdc"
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
