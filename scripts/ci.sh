#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every change
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
}

# A signoff run passes here only on its own verdict line: PARTIAL, OPEN or
# PASS with exit 0. A crash or a missing line fails.
signoff_step() {
  signoff run signoff/embarras_lin.toml -j "$cores" "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

results=build/flow/results/asap7/embarras_lin/base

# ----------------------------------------------------------------------------
# Model, cases and unit checks
# ----------------------------------------------------------------------------
step model_tests python3 -m pytest -q model
step cases_current bash -c "python3 model/make_cases.py --out $out/cases >/dev/null && diff -r -q tests/cases $out/cases --exclude=README.rst"
step unit_lane bash tests/unit/run.sh
step unit_lane_broken bash tests/unit/run.sh --broken-adder
step unit_control bash tests/unit/control/run.sh
step fourstate bash tests/fourstate/run.sh
step fourstate_no_reset bash tests/fourstate/run.sh --no-reset
step docs python3 -c "
import sys, glob, docutils.core
bad = 0
for name in sorted(glob.glob('doc/*.rst') + glob.glob('runs/*.rst') + glob.glob('tb/*.rst') + glob.glob('tests/cases/*.rst')):
    text = open(name).read()
    try:
        docutils.core.publish_doctree(text, source_path=name, settings_overrides={'report_level': 2, 'halt_level': 2})
    except Exception as error:
        print(name, error)
        bad += 1
sys.exit(bad)"

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants
# ----------------------------------------------------------------------------
step signoff_function signoff_step --only lock,design,bench,coverage,mutants --out "$out/function"

# ----------------------------------------------------------------------------
# Flow through global placement, early sign-off, floorplan and scan
# ----------------------------------------------------------------------------
step flow make flow-ci NUM_CORES="$cores"
step signoff_early signoff_step --early "$results/3_3_place_gp.odb" --out "$out/early"
step scan_shift bash tests/scan/run.sh "$results/3_3_place_gp.odb" "$results/scan_chains.txt"

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
