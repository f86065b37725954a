{
  "top": "fdeq_lane",
  "files": [
    "rtl/common/fdeq_pkg.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fdeq_tb",
    "files": [
      "rtl/common/*.sv",
      "rtl/top/*.sv",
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
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdeq_lane/settings.tcl",
    "sdc": [
      "constraints/fdeq_lane.func.sdc"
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
