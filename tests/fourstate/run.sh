#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset check in Icarus
# ============================================================================
#
# Usage: tests/fourstate/run.sh [--no-reset]
#
# With --no-reset the resets are never asserted, and the check must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FOURSTATE_WORK:-$root/build/fourstate}
cells="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The run without reset builds in its own folder, so that both runs can go
# side by side.
plusarg=""
expect="FOURSTATE PASS"
if [ "${1:-}" = "--no-reset" ]; then
  plusarg="+no_reset"
  expect="FOURSTATE FAIL"
  build="$build/no_reset"
fi
mkdir -p "$build"

# DESIGN_JSON names another design file, such as an ECO's patched copy.
design=${DESIGN_JSON:-design.json}
sources=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")

cd "$root"
iverilog -g2012 -o "$build/fourstate.vvp" -s fourstate_tb \
  $sources tb/models/fakeregfile_64x64.sv tests/fourstate/fourstate_tb.sv "$cells" \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "FOURSTATE FAIL: compile"; exit 1; }
vvp -n "$build/fourstate.vvp" $plusarg > "$build/run.log" 2>&1 || true
cat "$build/run.log" | grep -v "^VCD" | tail -8

if grep -q "^$expect" "$build/run.log"; then
  echo "expected '$expect' seen"
  exit 0
fi
echo "expected '$expect' not seen"
exit 1
