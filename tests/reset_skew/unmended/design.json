{
  "top": "embarras_lin",
  "files": [
    "tests/reset_skew/unmended/rtl/embarras_lin_pkg.sv",
    "tests/reset_skew/unmended/rtl/control_pkg.sv",
    "tests/reset_skew/unmended/rtl/carry_save_tree.sv",
    "tests/reset_skew/unmended/rtl/cfg_handshake.sv",
    "tests/reset_skew/unmended/rtl/cfg_parser.sv",
    "tests/reset_skew/unmended/rtl/cfg_response.sv",
    "tests/reset_skew/unmended/rtl/clock_gate.sv",
    "tests/reset_skew/unmended/rtl/core_control.sv",
    "tests/reset_skew/unmended/rtl/core_handshake.sv",
    "tests/reset_skew/unmended/rtl/dither_source.sv",
    "tests/reset_skew/unmended/rtl/embarras_lin.sv",
    "tests/reset_skew/unmended/rtl/lane.sv",
    "tests/reset_skew/unmended/rtl/lane_adapt.sv",
    "tests/reset_skew/unmended/rtl/lane_capture.sv",
    "tests/reset_skew/unmended/rtl/lane_interpolate.sv",
    "tests/reset_skew/unmended/rtl/lane_registers.sv",
    "tests/reset_skew/unmended/rtl/prefix_adder.sv",
    "tests/reset_skew/unmended/rtl/reset_stretch.sv",
    "tests/reset_skew/unmended/rtl/reset_sync.sv",
    "tests/reset_skew/unmended/rtl/sync_bit.sv",
    "tests/reset_skew/unmended/rtl/table_ram.sv",
    "tests/reset_skew/unmended/rtl/tx_pipe.sv"
  ]
}
