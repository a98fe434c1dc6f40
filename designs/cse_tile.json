{
  "top": "cse_tile",
  "files": [
    "rtl/cse_clock_gate.sv",
    "rtl/cse_mul16.sv",
    "rtl/cse_spline_axis.sv",
    "rtl/cse_front.sv",
    "rtl/cse_rotator.sv",
    "rtl/cse_lane.sv",
    "rtl/cse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cse_tb",
    "files": [
      "rtl/cse_sync.sv",
      "rtl/cse_reset_sync.sv",
      "rtl/cse_sram_128x64.sv",
      "rtl/cse_metal_bit.sv",
      "rtl/cse_ahb_slave.sv",
      "rtl/cse_bank.sv",
      "rtl/cse_cfg_receive.sv",
      "rtl/cse_cfg_send.sv",
      "rtl/cse_ctrl.sv",
      "rtl/cse_drain.sv",
      "rtl/cse_feeder.sv",
      "rtl/cse_frame.sv",
      "rtl/cse_input.sv",
      "rtl/cse_status_receive.sv",
      "rtl/cse_status_send.sv",
      "rtl/cse_top.sv",
      "tb/cse_ref_pkg.sv",
      "tb/cse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=frames",
      "+test=bins",
      "+test=drain",
      "+test=clear_start",
      "+test=config",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_min",
      "+test=reset_traffic"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cse_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
