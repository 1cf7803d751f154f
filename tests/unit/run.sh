#!/bin/sh
# ============================================================================
# run.sh : builds and runs the lane unit checks
# ============================================================================
#
# Usage: tests/unit/run.sh [--broken-adder]
#
# With --broken-adder the prefix adder is rebuilt with one generate term
# turned from OR into AND, and both checks must then fail. The script exits
# non-zero when a check fails, or when a broken build passes.

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/lane/unit"
threads=3
cells="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

adder="$root/rtl/prefix_adder.sv"
expect=PASS
if [ "${1:-}" = "--broken-adder" ]; then
  mkdir -p "$build/broken"
  sed 's/carry_generate\[level-1\]\[i\] | (carry_propagate/carry_generate[level-1][i] \& (carry_propagate/' \
    "$adder" > "$build/broken/prefix_adder.sv"
  if cmp -s "$adder" "$build/broken/prefix_adder.sv"; then
    echo "FAIL run.sh: the adder was not changed"
    exit 1
  fi
  adder="$build/broken/prefix_adder.sv"
  build="$build/broken"
  expect=FAIL
fi

lane_sources="$root/rtl/embarras_lin_pkg.sv $adder $root/rtl/carry_save_tree.sv \
  $root/rtl/lane_registers.sv $root/rtl/dither_source.sv $root/rtl/lane_capture.sv \
  $root/rtl/lane_interpolate.sv $root/rtl/lane_adapt.sv $root/rtl/table_ram.sv \
  $root/rtl/clock_gate.sv $root/rtl/lane.sv $root/tb/models/fakeregfile_64x64.sv"

status=0

run_check() {
  name=$1
  shift
  mkdir -p "$build/$name"
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/$name" --top-module "$name" "$@" > "$build/$name/build.log" 2>&1 || {
    echo "FAIL $name: build failed, see $build/$name/build.log"
    status=1
    return
  }
  "$build/$name/V$name" > "$build/$name/run.log" 2>&1 || true
  result=$(grep -E "^(PASS|FAIL) $name" "$build/$name/run.log" | tail -n 1 || true)
  grep -v "^- " "$build/$name/run.log" | tail -n 4
  case "$result" in
    "$expect $name"*) echo "expected $expect seen for $name" ;;
    *)
      echo "FAIL run.sh: $name did not report $expect"
      status=1
      ;;
  esac
}

run_check prefix_adder_tb "$adder" "$root/rtl/carry_save_tree.sv" "$root/tests/unit/prefix_adder_tb.sv"
run_check lane_tb $lane_sources -v "$cells" "$root/tests/unit/lane_tb.sv"

exit $status
