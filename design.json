{
  "top": "embarras_lin",
  "files": [
    "rtl/embarras_lin_pkg.sv",
    "rtl/control_pkg.sv",
    "rtl/carry_save_tree.sv",
    "rtl/cfg_handshake.sv",
    "rtl/cfg_input.sv",
    "rtl/cfg_parser.sv",
    "rtl/cfg_response.sv",
    "rtl/clock_gate.sv",
    "rtl/core_control.sv",
    "rtl/core_handshake.sv",
    "rtl/dither_source.sv",
    "rtl/embarras_lin.sv",
    "rtl/lane.sv",
    "rtl/lane_adapt.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_interpolate.sv",
    "rtl/lane_registers.sv",
    "rtl/prefix_adder.sv",
    "rtl/reset_stretch.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/table_ram.sv",
    "rtl/tx_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "embarras_lin_tb",
    "files": [
      "tb/embarras_lin_ref_pkg.sv",
      "tb/embarras_lin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=golden",
      "+test=hazards",
      "+test=dither",
      "+test=errors",
      "+test=freeze_preload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=hazards +seed=2",
      "+test=resets",
      "+test=collisions",
      "+test=steps"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/embarras_lin_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "tb/models/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
