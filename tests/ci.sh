#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "ci: $name started"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
}

# FUNCTION AND FLOW SIDE BY SIDE
step_function() {
  signoff run signoff/psu.toml --only lock,design,bench,mutants --out build/signoff/ci-function -j 6
}

step_flow() {
  make ci-flow FLOW_DIR=build/ci-flow THREADS=8
}

( step function step_function; echo "$passed $failed ${failures[*]:-}" > build/ci/function.result ) &
function_job=$!
( step flow step_flow; echo "$passed $failed ${failures[*]:-}" > build/ci/flow.result ) &
flow_job=$!

# MODEL AND UNITS
step model python3 -m pytest -q tests/model
for unit in tests/unit/*/run.sh; do
  step "unit-$(basename "$(dirname "$unit")")" bash "$unit"
done

wait "$function_job" "$flow_job"
for side in function flow; do
  read -r side_passed side_failed side_names < "build/ci/$side.result"
  passed=$((passed + side_passed))
  failed=$((failed + side_failed))
  [ -n "${side_names:-}" ] && failures+=("$side_names")
done

# AFTER PLACEMENT
if [ -f build/ci-flow/5_gpl.odb ]; then
  step early signoff run signoff/psu.toml --early build/ci-flow/5_gpl.odb --out build/signoff/ci-early
else
  failed=$((failed + 1))
  failures+=("early")
  echo "ci: early FAILED, no placed database"
fi

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
