#!/bin/bash
# The project's test command: model, units, bench and sign-off function checks, then the flow through placement.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
misses=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    misses+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

cases_current() {
  python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases
}


# The flow through placement shares no file with the function checks, so it runs beside them. Run in turn,
# the two took about 63 minutes.
started=$SECONDS
(
  start=$SECONDS
  if make ci-flow > build/ci/flow_through_placement.log 2>&1; then
    echo "pass $((SECONDS - start))"
  else
    echo "fail $((SECONDS - start))"
  fi > build/ci/flow_through_placement.result
) &
flow_job=$!

step model_tests python3 -m pytest -q tests/test_model.py
step cases_current cases_current
step model_check make -s model-check
step unit_tests tests/unit/run.sh build/ci/unit
step sgr_unit_tests env SGR_BUILD="$PWD/build/ci/sgr" tests/unit/sgr/run.sh
step reset_x env OUT="$PWD/build/ci/reset_x" tests/reset_x/run.sh
step latency tests/latency/run.sh build/ci/latency
step recovery tests/recovery/run.sh build/ci/recovery
step signoff_function signoff run signoff/srlr.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function -j 6

echo "=== flow_through_placement"
wait $flow_job
read -r verdict seconds < build/ci/flow_through_placement.result || verdict=fail
if [ "$verdict" = pass ]; then
  passed=$((passed + 1))
  echo "pass  flow_through_placement ($seconds s)"
else
  failed=$((failed + 1))
  misses+=("flow_through_placement")
  echo "FAIL  flow_through_placement, last lines of build/ci/flow_through_placement.log:"
  tail -n 25 build/ci/flow_through_placement.log
fi
step scan_flush tests/scan/run.sh build/srlr/place/place.odb build/ci/scan_flush
echo "wall time $((SECONDS - started)) s"

echo
for name in "${misses[@]}"; do
  echo "missed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
