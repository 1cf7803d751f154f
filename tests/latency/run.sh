#!/usr/bin/env bash
# ============================================================================
# run.sh : count to sample latency of the workload run at a given clock
# ============================================================================
set -uo pipefail

expected=4
if [[ ${1:-} == --bad ]]; then
  expected=5
  shift
fi
if [[ $# -ne 0 ]]; then
  echo "usage: $0 [--bad]" >&2
  exit 2
fi

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${LATENCY_WORK:-$repo/build/latency}
threads=${LATENCY_THREADS:-4}
period=${LATENCY_PERIOD_NS:-0.8138}

fail() {
  echo "latency: $*"
  echo "LATENCY FAIL"
  exit 1
}

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in verilator make python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

design=${DESIGN_JSON:-grade/design.json}
sources=$(cd "$repo" && python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") \
  || fail "no file list in $design"
bench="tb/models/fakeregfile_64x64.sv "$(cd "$repo" && python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))") \
  || fail "no bench files in $design"
for file in $sources $bench tests/latency/latency_check.sv; do
  [[ -f $repo/$file ]] || fail "missing $file"
done
[[ -f $cells ]] || fail "missing $cells"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

cd "$repo"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$work/obj" --top-module embarras_lin_tb -o bench \
  $sources -v "$cells" $bench tests/latency/latency_check.sv \
  > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; fail "build failed, see $work/build.log"; }

log=$work/workload.log
"$work/obj/bench" +test=workload +period_ns="$period" +latency_expected="$expected" > "$log" 2>&1
grep -E "^latency_check:|^FIGURE" "$log"

# The bench compares every output with its own model, four cycles after its
# count, and reports each difference as a MISMATCH.
mismatches=$(grep -c "MISMATCH" "$log")
model_checks=$(grep -oE "^test workload seed [0-9]+: .* ([0-9]+) model checks" "$log" | grep -oE "[0-9]+ model checks" | cut -d' ' -f1)
[[ -n $model_checks && $model_checks -gt 100000 ]] || fail "the bench reported too few model checks (${model_checks:-none}), see $log"
grep -q "^FIGURE samples_per_cycle 8.000" "$log" || fail "throughput below 8 samples a cycle, see $log"
grep -q "^FIGURE tx_latency_cycles 2$" "$log" || fail "transmit latency is not 2, see $log"
[[ $mismatches -eq 0 ]] || fail "$mismatches mismatches from the bench, see $log"
grep -q "^LATENCY PASS" "$log" || { grep "^LATENCY" "$log"; exit 1; }
echo "latency: clk at $period ns, $model_checks model checks, no mismatch from the bench"
grep "^LATENCY PASS" "$log"
