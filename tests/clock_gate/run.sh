#!/usr/bin/env bash
# ============================================================================
# run.sh : lane clock gates in bench runs with freezes
# ============================================================================
set -uo pipefail

mutant=0
bench_fault=""
if [[ ${1:-} == --mutant ]]; then
  mutant=1
  shift
elif [[ ${1:-} == --bench-fault && -n ${2:-} ]]; then
  bench_fault=$2
  shift 2
fi
if [[ $# -ne 0 ]]; then
  echo "usage: $0 [--mutant | --bench-fault NAME]" >&2
  exit 2
fi

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${CLOCK_GATE_WORK:-$repo/build/clock_gate}
threads=${CLOCK_GATE_THREADS:-4}
tests="freeze_preload collisions core_reset cfg_reset resets"

fail() {
  echo "clock_gate: $*"
  echo "CLOCK GATE FAIL"
  exit 1
}

if [[ $mutant -eq 1 ]]; then
  work=$work/mutant
fi
plusargs=()
if [[ -n $bench_fault ]]; then
  plusargs=(+fault="$bench_fault")
fi
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in verilator make python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# DESIGN_JSON names another design file, such as an ECO's patched copy.
design=${DESIGN_JSON:-design.json}
sources=$(cd "$repo" && python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") \
  || fail "no file list in $design"
bench="tb/models/fakeregfile_64x64.sv "$(cd "$repo" && python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))") \
  || fail "no bench files in $design"
for file in $sources $bench tests/clock_gate/clock_gate_check.sv; do
  [[ -f $repo/$file ]] || fail "missing $file"
done
[[ -f $cells ]] || fail "missing $cells"

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------

# The lane's gate enable loses its freeze term in a copy, and every lane
# instance takes that copy.
if [[ $mutant -eq 1 ]]; then
  mkdir -p "$work/rtl"
  sed "s/assign gate_enable = !freeze ||/assign gate_enable = 1'b1 ||/" \
    "$repo/rtl/lane.sv" > "$work/rtl/lane.sv"
  if cmp -s "$repo/rtl/lane.sv" "$work/rtl/lane.sv"; then
    fail "the mutant was not applied to rtl/lane.sv"
  fi
  grep "assign gate_enable" "$work/rtl/lane.sv"
  sources=${sources/"rtl/lane.sv"/"$work/rtl/lane.sv"}
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The C++ is compiled without optimization, because the bench then builds in
# about half a minute in place of three, and a slower run costs only seconds.
cd "$repo"
start=$SECONDS
verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$work/obj" --top-module embarras_lin_tb -o bench \
  $sources -v "$cells" $bench tests/clock_gate/clock_gate_check.sv \
  > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; fail "build failed, see $work/build.log"; }
echo "clock_gate: built in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# A run passes on BENCH PASS, a zero exit, no pulse and a judged cycle on
# every phase. The check stops the run at its first pulse.
failed=0
for test in $tests; do
  log=$work/$test.log
  status=0
  "$work/obj/bench" +test="$test" "${plusargs[@]}" > "$log" 2>&1 || status=$?
  grep -E "gated clock pulsed" "$log" | head -n 3
  judged=$(grep -oE "^clock_gate: phase [0-7], [1-9][0-9]* frozen cycles judged" "$log" \
    | cut -d, -f1 | sort -u | wc -l)
  cycles=$(awk '/^clock_gate: phase/ { sum += $4 } END { print sum + 0 }' "$log")
  if [[ $status -eq 0 ]] && grep -q "^BENCH PASS" "$log" && ! grep -q "gated clock pulsed" "$log" \
     && [[ $judged -eq 8 ]]; then
    echo "clock_gate: $test passed, $cycles frozen cycles judged on 8 phases"
  else
    echo "clock_gate: $test failed (exit $status, $judged phases judged), see $log"
    failed=$((failed + 1))
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "CLOCK GATE FAIL $failed of $(wc -w <<< "$tests") runs"
  exit 1
fi
echo "CLOCK GATE PASS $(wc -w <<< "$tests") runs"
