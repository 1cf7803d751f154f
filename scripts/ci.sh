#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every change
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status "$out"/*.log
passed=0
failed=0
failures=()

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# Steps run in the background, each with its own log, and leave their exit
# status and time in a status file. A step without one never ran, and it
# fails when it is reported.
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$out/$name.log" 2>&1
  echo "$? $((SECONDS - start))" >"$out/$name.status"
}

report() {
  local name=$1
  local log="$out/$name.log"
  local status=1
  local seconds=0
  if [ -f "$out/$name.status" ]; then
    read -r status seconds <"$out/$name.status"
  else
    echo "no status file, so the step did not finish" >>"$log"
  fi
  echo "== $name"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "   pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($seconds s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
}

# A signoff run passes here only on its own verdict line: PARTIAL, OPEN or
# PASS with exit 0. A crash or a missing line fails.
signoff_step() {
  local config=$1
  local jobs=$2
  shift 2
  signoff run "signoff/$config.toml" -j "$jobs" "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

docs_step() {
  python3 -c "
import sys, glob, docutils.core
bad = 0
for name in sorted(glob.glob('doc/*.rst') + glob.glob('runs/*.rst') + glob.glob('tb/*.rst') + glob.glob('tests/*.rst') + glob.glob('tests/cases/*.rst')):
    text = open(name).read()
    try:
        docutils.core.publish_doctree(text, source_path=name, settings_overrides={'report_level': 2, 'halt_level': 2})
    except Exception as error:
        print(name, error)
        bad += 1
sys.exit(bad)"
}

results=build/flow/results/asap7/embarras_lin/base

# The lanes below run side by side on 15 cores. The function checks keep 7
# throughout, the flow takes 6, and the small steps run one at a time on
# the rest. The grade's flow takes 4 more once the patched copy exists. When the function checks end, 4 of their cores build and run
# the clock gate check. When the flow ends, its cores and the small steps'
# go to early sign-off, the scan simulation and the fail-once checks.
signoff_jobs=${CI_SIGNOFF_JOBS:-7}
flow_cores=${CI_FLOW_CORES:-6}
early_jobs=${CI_EARLY_JOBS:-4}
fail_once_jobs=${CI_FAIL_ONCE_JOBS:-3}

# ----------------------------------------------------------------------------
# Model, cases and unit checks
# ----------------------------------------------------------------------------
small_steps="model_tests cases_current unit_lane unit_lane_broken unit_control fourstate fourstate_no_reset reset_skew reset_skew_unmended reset_skew_async_ready reset_skew_late_ready docs"
(
  run_step model_tests python3 -m pytest -q model
  run_step cases_current bash -c "python3 model/make_cases.py --out $out/cases >/dev/null && diff -r -q tests/cases $out/cases --exclude=README.rst"
  run_step unit_lane bash tests/unit/run.sh
  run_step unit_lane_broken bash tests/unit/run.sh --broken-adder
  run_step unit_control env THREADS=1 bash tests/unit/control/run.sh
  run_step fourstate bash tests/fourstate/run.sh
  run_step fourstate_no_reset bash tests/fourstate/run.sh --no-reset
  run_step reset_skew bash tests/reset_skew/run.sh
  run_step reset_skew_unmended bash tests/reset_skew/run.sh --unmended
  run_step reset_skew_async_ready bash tests/reset_skew/run.sh --async-ready
  run_step reset_skew_late_ready bash tests/reset_skew/run.sh --late-ready
  run_step docs docs_step
) &
small_lane=$!

# ----------------------------------------------------------------------------
# Patched copy of release 1.2
# ----------------------------------------------------------------------------
# The 1.2 function checks and the grade's flow both read it, so it is made
# once, ahead of the lanes.
run_step eco_source make --no-print-directory eco-source PYTHON_EXE=python3

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants, then clock gates
# ----------------------------------------------------------------------------
# The saturation count ECO follows on the same cores, on its patched copy.
function_steps="signoff_function clock_gate model_tests_saturation signoff_function_saturation clock_gate_saturation fourstate_saturation reset_skew_saturation signoff_function_grade"
(
  run_step signoff_function signoff_step embarras_lin "$signoff_jobs" --only lock,design,bench,coverage,mutants --out "$out/function"
  run_step clock_gate bash tests/clock_gate/run.sh
  run_step model_tests_saturation bash -c "cd build/eco/saturation && python3 -m pytest -q model"
  run_step signoff_function_saturation signoff_step embarras_lin_saturation "$signoff_jobs" \
    --only lock,design,bench,coverage,mutants --out "$out/function_saturation"
  run_step clock_gate_saturation env DESIGN_JSON=eco/saturation/design.json \
    CLOCK_GATE_WORK="$PWD/build/clock_gate/saturation" bash tests/clock_gate/run.sh
  run_step fourstate_saturation env DESIGN_JSON=eco/saturation/design.json \
    FOURSTATE_WORK="$PWD/build/fourstate/saturation" bash tests/fourstate/run.sh
  run_step reset_skew_saturation env DESIGN_JSON=eco/saturation/design.json \
    RESET_SKEW_WORK="$PWD/build/reset_skew/saturation" bash tests/reset_skew/run.sh
  run_step signoff_function_grade signoff_step embarras_lin_1228 "$signoff_jobs" --only lock,design --out "$out/function_grade"
) &
function_lane=$!

# ----------------------------------------------------------------------------
# Grade: synthesis, floorplan check and flow through global placement
# ----------------------------------------------------------------------------
# The grade's bench, coverage and mutants are release 1.2's, run above. Its
# flow runs on cores of its own.
grade_results=build/flow/results/asap7/embarras_lin/grade
grade_cores=${CI_GRADE_CORES:-4}
grade_steps="grade_flow signoff_early_grade"
(
  run_step grade_flow make grade-flow-ci NUM_CORES="$grade_cores"
  run_step signoff_early_grade signoff_step embarras_lin_1228 "$early_jobs" --early "$grade_results/3_3_place_gp.odb" \
    --out "$out/early_grade"
) &
grade_lane=$!

# ----------------------------------------------------------------------------
# Flow through global placement, early sign-off, floorplan and scan
# ----------------------------------------------------------------------------
# The fail-once checks read the placed database of this run and must fail on
# their bad inputs. The slower ones on routed databases stay out of CI.
flow_steps="flow signoff_early scan_shift checks_fail_once"
(
  run_step flow make flow-ci NUM_CORES="$flow_cores"
  run_step signoff_early signoff_step embarras_lin "$early_jobs" --early "$results/3_3_place_gp.odb" --out "$out/early" &
  run_step scan_shift bash tests/scan/run.sh "$results/3_3_place_gp.odb" "$results/scan_chains.txt" &
  run_step checks_fail_once make --no-print-directory -k -j "$fail_once_jobs" checks-fail-once-placed \
    NUM_CORES=1 VT_ODB="$PWD/$results/3_3_place_gp.odb" &
  wait
) &
flow_lane=$!

# ----------------------------------------------------------------------------
# Results, in the order of the steps above
# ----------------------------------------------------------------------------
report eco_source

wait $small_lane
for name in $small_steps; do
  report "$name"
done

wait $function_lane
for name in $function_steps; do
  report "$name"
done

wait $flow_lane
for name in $flow_steps; do
  report "$name"
done

wait $grade_lane
for name in $grade_steps; do
  report "$name"
done

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
