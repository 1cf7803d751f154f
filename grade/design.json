{
  "top": "embarras_lin",
  "files": [
    "build/eco/saturation/rtl/embarras_lin_pkg.sv",
    "build/eco/saturation/rtl/control_pkg.sv",
    "build/eco/saturation/rtl/carry_save_tree.sv",
    "build/eco/saturation/rtl/cfg_handshake.sv",
    "build/eco/saturation/rtl/cfg_input.sv",
    "build/eco/saturation/rtl/cfg_parser.sv",
    "build/eco/saturation/rtl/cfg_response.sv",
    "build/eco/saturation/rtl/clock_gate.sv",
    "build/eco/saturation/rtl/core_control.sv",
    "build/eco/saturation/rtl/core_handshake.sv",
    "build/eco/saturation/rtl/dither_source.sv",
    "build/eco/saturation/rtl/embarras_lin.sv",
    "build/eco/saturation/rtl/lane.sv",
    "build/eco/saturation/rtl/lane_adapt.sv",
    "build/eco/saturation/rtl/lane_capture.sv",
    "build/eco/saturation/rtl/lane_interpolate.sv",
    "build/eco/saturation/rtl/lane_registers.sv",
    "build/eco/saturation/rtl/prefix_adder.sv",
    "build/eco/saturation/rtl/reset_stretch.sv",
    "build/eco/saturation/rtl/reset_sync.sv",
    "build/eco/saturation/rtl/sync_bit.sv",
    "build/eco/saturation/rtl/table_ram.sv",
    "build/eco/saturation/rtl/tx_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.81380,
      "target_ns": 0.81380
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
      "build/eco/saturation/tb/embarras_lin_ref_pkg.sv",
      "build/eco/saturation/tb/embarras_lin_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/saturation/tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=golden",
      "+test=hazards",
      "+test=dither",
      "+test=errors",
      "+test=freeze_preload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=resets",
      "+test=collisions",
      "+test=steps",
      "+test=saturated"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/saturation/model/embarras_lin_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "tb/models/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/config.mk",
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
