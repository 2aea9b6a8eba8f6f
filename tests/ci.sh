#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# Each step leaves its outcome in build/ci/NAME.status, so that steps can run side by side.
step() {
  local name=$1
  shift
  echo "ci: $name started"
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.status"
    echo "ci: $name passed"
  else
    echo fail > "build/ci/$name.status"
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
}

# FUNCTION
# Coverage shares the function step's threads. The step stays well inside the flow's branch, so it adds no time.
step function signoff run signoff/psu.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j 6 &
function_job=$!

# FLOW
# The early sign-off run judges the constraints and the rows' taps on the database before placement, beside global
# placement and the supply grid's connectivity check. The flow's own checks then read the placed database side by side.
flow_side() {
  step scan make build/ci-flow/4_scan.odb FLOW_DIR=build/ci-flow THREADS=8
  if [ "$(cat build/ci/scan.status)" = pass ]; then
    step early signoff run signoff/psu.toml --early build/ci-flow/4_scan.odb --out build/signoff/ci-early -j 3 &
    step place make -j 2 build/ci-flow/5_gpl.odb build/ci-flow/reports/3_pdn_grid.txt FLOW_DIR=build/ci-flow THREADS=8
    if [ "$(cat build/ci/place.status)" = pass ]; then
      step flow-checks make -j 4 ci-flow FLOW_DIR=build/ci-flow THREADS=8
    else
      echo fail > build/ci/flow-checks.status
      echo "ci: flow-checks FAILED, no placed database"
    fi
    wait
  else
    for name in early place flow-checks; do
      echo fail > "build/ci/$name.status"
    done
    echo "ci: early, place and flow-checks FAILED, no database before placement"
  fi
}
flow_side &
flow_job=$!

# MODEL AND UNITS
step model python3 -m pytest -q tests/model
for unit in tests/unit/*/run.sh; do
  step "unit-$(basename "$(dirname "$unit")")" bash "$unit"
done

wait "$function_job" "$flow_job"

# SUMMARY
passed=0
failed=0
failures=()
for status in build/ci/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
if [ "$passed" -eq 0 ]; then
  echo "ci: no step ran"
  failed=$((failed + 1))
fi
echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
