#!/bin/bash
# Full sign-off of the level: the flow from a clean checkout to GDS, then the signoff command beside the project's
# own checks. Every step runs, and the summary lists each miss.
set -u
cd "$(dirname "$0")/.."
out=build/srlr/signoff_own
rm -rf "$out/results"
mkdir -p "$out/results"

step() {
  local name=$1
  shift
  echo "=== $name started"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo pass > "$out/results/$name"
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    echo fail > "$out/results/$name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log"
  fi
}

final=build/srlr/final
step flow make final
# The checks below read the final database. Without it they fail here, since their make targets would otherwise
# start the failed stage again.
if [ "$(cat "$out/results/flow")" != pass ]; then
  for name in signoff power scan_flush scan_broken_chain reset_x latency recovery floorplan_targets utilization_at_placement \
    slvt_share loop_one_cycle views clock_tree $([ "${RELEASE:-0}" = 1 ] && echo release); do
    echo fail > "$out/results/$name"
    echo "FAIL  $name (not run: the flow did not reach GDS)"
  done
  echo "missed: every step; the flow failed, see $out/flow.log"
  exit 1
fi

# The signoff command extracts and times the layout itself, so it runs beside the checks that read the same final
# database. Each signoff run empties build/signoff/srlr, so the recording run's folder is kept as
# build/srlr/signoff_record. Power reads the workload's activity from that copy and runs beside RELEASE=1's run of
# the release bars (every pending item fails there), which has a run of its own: the signoff command compares a
# release with the recorded figures, so the two cannot share a run.
expected=14
(
  step signoff signoff run signoff/srlr.toml --record -j "${SIGNOFF_CORES:-11}"
  rm -rf build/srlr/signoff_record
  cp -a build/signoff/srlr build/srlr/signoff_record
  step power make -s power &
  if [ "${RELEASE:-0}" = 1 ]; then
    step release signoff run signoff/srlr.toml --release -j "${SIGNOFF_CORES:-11}"
  fi
  wait
) &
(
  step scan_flush tests/scan/run.sh $final/final.odb build/srlr/scan_flush
  step scan_broken_chain tests/scan/broken_chain.sh $final/final.odb build/srlr/scan_broken
  step reset_x env OUT="$PWD/build/srlr/reset_x" tests/reset_x/run.sh
  step latency tests/latency/run.sh build/srlr/latency
  step recovery tests/recovery/run.sh build/srlr/recovery
  step floorplan_targets make -s checks-floorplan CHECK_DB=$final/final.odb
  step utilization_at_placement make -s checks-utilization CHECK_DB=build/srlr/place/place.odb
  step slvt_share make -s checks-vt CHECK_DB=$final/final.odb
  step loop_one_cycle make -s checks-loop CHECK_DB=$final/final.odb LOOP_SPEF=$final/final.spef LOOP_SLACK_MIN_PS=0
  step views make -s views views-test-lef
  step clock_tree make -s clock-reports CLOCK_DB=$final/final.odb CLOCK_SPEF=$final/final.spef CLOCK_REPORT_DIR=$out
) &
wait
for log in signoff release; do
  [ -f "$out/$log.log" ] && { grep -E '^SIGNOFF ' "$out/$log.log" || true; }
done

echo
passed=0
failed=0
for result in "$out"/results/*; do
  if [ "$(cat "$result")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "missed: $(basename "$result")"
  fi
done
echo "$passed passed, $failed failed"
[ "${RELEASE:-0}" = 1 ] && expected=15
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
