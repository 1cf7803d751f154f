#!/usr/bin/env bash
# ============================================================================
# run.sh : resets near cfg_clk edges with skewed flop inputs
# ============================================================================
#
# Usage: tests/reset_skew/run.sh [--unmended | --async-ready | --late-ready | --rtl DIR]
#
# --unmended builds the RTL kept in tests/reset_skew/unmended, and
# --async-ready and --late-ready the top kept in tests/reset_skew/async_ready
# or late_ready with the other files from rtl/. The check must fail on each,
# and they run 5 seeds in place of 20. --rtl DIR takes every rtl/ file of the
# design list from DIR instead.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset_skew
work=${RESET_SKEW_WORK:-$root/build/reset_skew}
seeds=20
first_seed=${RESET_SKEW_FIRST_SEED:-1}
threads=${RESET_SKEW_THREADS:-1}

fail() {
  echo "reset_skew: $*"
  echo "RESET SKEW FAIL"
  exit 1
}

# DESIGN_JSON names another design file, such as an ECO's patched copy.
design=${DESIGN_JSON:-design.json}
rtl=""
expect="RESET SKEW PASS"
case "${1:-}" in
  "")
    ;;
  --unmended)
    design=tests/reset_skew/unmended/design.json
    expect="RESET SKEW FAIL"
    work=$work/unmended
    seeds=5
    ;;
  --async-ready | --late-ready)
    name=${1#--}
    name=${name/-/_}
    design=tests/reset_skew/$name/design.json
    expect="RESET SKEW FAIL"
    work=$work/$name
    seeds=5
    ;;
  --rtl)
    [[ -n ${2:-} ]] || fail "--rtl needs a folder"
    rtl=$(cd "$2" 2> /dev/null && pwd) || fail "no folder $2"
    work=$work/rtl_$(basename "$rtl")
    ;;
  *)
    echo "usage: $0 [--unmended | --async-ready | --late-ready | --rtl DIR]" >&2
    exit 2
    ;;
esac
seeds=${RESET_SKEW_SEEDS:-$seeds}
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macro=$root/tb/models/fakeregfile_64x64.sv
[[ -f $cells ]] || fail "missing $cells"
[[ -f $macro ]] || fail "missing $macro"
[[ $design == /* ]] || design=$root/$design
[[ -f $design ]] || fail "missing $design"

sources=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") \
  || fail "no file list in $design"
[[ -n $sources ]] || fail "no file list in $design"
list=""
for file in $sources; do
  if [[ -n $rtl && $file == rtl/* ]]; then
    file=$rtl/${file#rtl/}
  elif [[ $file != /* ]]; then
    file=$root/$file
  fi
  [[ -f $file ]] || fail "missing $file"
  list="$list $file"
done

# ----------------------------------------------------------------------------
# Netlist and testbench
# ----------------------------------------------------------------------------

start=$SECONDS
SKEW_SOURCES=$list SKEW_HERE=$here SKEW_WORK=$work SKEW_MACRO=$macro \
  yosys -q -l "$work/yosys.log" -c "$here/netlist.tcl" > /dev/null 2>&1 \
  || { tail -5 "$work/yosys.log"; fail "netlist build, see $work/yosys.log"; }
python3 "$here/same_edge.py" "$work/flat.json" "$work/skew_direct.vh" dut \
  || fail "flop marks"
iverilog -g2012 -I"$work" -o "$work/reset_skew.vvp" -s reset_skew_tb \
  "$here/skew_flop.v" "$work/embarras_lin_skew.v" "$macro" "$cells" "$here/reset_skew_tb.sv" \
  > "$work/compile.log" 2>&1 || { grep -v "sorry" "$work/compile.log" | head -20; fail "compile"; }
echo "reset_skew: built in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Seeds are split between the runs, and each run draws new delays per seed.
start=$SECONDS
share=$(((seeds + threads - 1) / threads))
limit=$((60 + 15 * share))
rm -f "$work"/run_*.log
pids=()
for ((run = 0; run < threads; run++)); do
  from=$((first_seed + run * share))
  count=$((seeds - run * share))
  ((count > share)) && count=$share
  ((count > 0)) || continue
  timeout "$limit" vvp -n "$work/reset_skew.vvp" +skew_seed=$from +seed_count=$count \
    > "$work/run_$run.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
cat "$work"/run_*.log > "$work/run.log"
echo "reset_skew: $seeds seeds run in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep "^reset_skew: " "$work/run.log" | head -12
runs=$(grep -c "^RESET SKEW RUN:" "$work/run.log")
cases=$(awk '/^RESET SKEW SEED [0-9]+:/ { sum += $5 } END { print sum + 0 }' "$work/run.log")
failed=$(awk '/^RESET SKEW SEED [0-9]+:/ { sum += $7 } END { print sum + 0 }' "$work/run.log")
bad_seeds=$(awk '/^RESET SKEW SEED [0-9]+:/ && $7 > 0 { sub(":", "", $4); printf "%s ", $4 }' "$work/run.log")
done_seeds=$(grep -c "^RESET SKEW SEED [0-9]*:" "$work/run.log")

verdict="RESET SKEW PASS"
reason="$cases cases over $seeds seeds"
cause=none
if grep -q "ABORTED" "$work/run.log"; then
  verdict="RESET SKEW FAIL"
  reason="a run was aborted, the block did not come back after both resets"
  cause=abort
elif [[ $status -ne 0 || $runs -ne ${#pids[@]} ]]; then
  verdict="RESET SKEW FAIL"
  reason="a run crashed or timed out"
  cause=crash
elif [[ $done_seeds -ne $seeds ]]; then
  verdict="RESET SKEW FAIL"
  reason="$done_seeds of $seeds seeds reported"
  cause=crash
elif [[ $failed -ne 0 ]]; then
  verdict="RESET SKEW FAIL"
  reason="$failed of $cases cases failed, seeds ${bad_seeds% }"
  cause=cases
fi
echo "$verdict: $reason"

# A bad input must fail on its cases, not on a crash
if [[ $expect == "RESET SKEW PASS" ]]; then
  [[ $verdict == "$expect" ]]
  exit
fi
if [[ $cause == cases ]]; then
  echo "expected '$expect' seen"
  exit 0
fi
echo "expected '$expect' not seen"
exit 1
