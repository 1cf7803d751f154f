#!/bin/sh
# ============================================================================
# run.sh : build and run the control unit test
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/control/unit}
threads=${THREADS:-3}
seeds=${SEEDS:-"1 2 3 4"}

cd "$root"
mkdir -p "$build"

# Packages first, then the rest of the RTL
sources="rtl/embarras_lin_pkg.sv rtl/control_pkg.sv $(ls rtl/*.sv | grep -v '_pkg.sv')"

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module control_tb -Mdir "$build" -o control_tb \
  $sources tb/models/fakeregfile_64x64.sv \
  tests/unit/control/icg_model.sv tests/unit/control/control_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

status=0
for seed in $seeds; do
  "$build/control_tb" +verilator+seed+"$seed" "$@" > "$build/run_$seed.log" 2>&1 || true
  if grep -q "^CONTROL TEST PASS" "$build/run_$seed.log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL"
    grep -E "ERROR|FAIL" "$build/run_$seed.log" | head -20
    status=1
  fi
done

# The same test against a wrong reset value must fail
"$build/control_tb" +verilator+seed+1 +bad_reset_model > "$build/run_bad.log" 2>&1 || true
if grep -q "^CONTROL TEST FAIL" "$build/run_bad.log"; then
  echo "wrong reset value: caught"
else
  echo "wrong reset value: NOT caught"
  status=1
fi
exit $status
