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
    "tests/reset_skew/async_ready/embarras_lin.sv",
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
  ]
}
