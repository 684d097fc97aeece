#!/bin/bash
# Full sign-off of the level: the flow from a clean checkout to GDS, then the signoff command beside the project's
# own checks, for release 1.1's layout and for release 1.2's ECO on it. Every step runs, and the summary lists each
# miss.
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
  for name in signoff power scan_flush scan_broken_chain reset_x latency floorplan_targets utilization_at_placement \
    slvt_share loop_one_cycle views clock_tree release_content eco_flow eco_signoff eco_scan_flush eco_scan_broken_chain \
    eco_latency eco_floorplan_targets eco_slvt_share eco_loop_one_cycle eco_views eco_clock_tree \
    $([ "${RELEASE:-0}" = 1 ] && echo release eco_release); do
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
expected=24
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
  step floorplan_targets make -s checks-floorplan CHECK_DB=$final/final.odb
  step utilization_at_placement make -s checks-utilization CHECK_DB=build/srlr/place/place.odb
  step slvt_share make -s checks-vt CHECK_DB=$final/final.odb
  step loop_one_cycle make -s checks-loop CHECK_DB=$final/final.odb LOOP_SPEF=$final/final.spef LOOP_SLACK_MIN_PS=0
  step views make -s views views-test-lef
  step clock_tree make -s clock-reports CLOCK_DB=$final/final.odb CLOCK_SPEF=$final/final.spef CLOCK_REPORT_DIR=$out
) &
# Release 1.2: the ECO on release 1.1's final database, beside the checks above, then its own checks and both of
# its sign-off runs. Its signoff runs empty build/signoff/srlr_eco, so the recording run's folder is kept as
# build/srlr_eco/signoff_record.
eco_final=build/srlr_eco/final
(
  step release_content make -s release-content
  step eco_flow make eco-final
  if [ "$(cat "$out/results/eco_flow")" != pass ]; then
    for name in eco_signoff eco_scan_flush eco_scan_broken_chain eco_latency eco_floorplan_targets eco_slvt_share \
      eco_loop_one_cycle eco_views eco_clock_tree $([ "${RELEASE:-0}" = 1 ] && echo eco_release); do
      echo fail > "$out/results/$name"
      echo "FAIL  $name (not run: the ECO flow did not reach GDS)"
    done
    exit 0
  fi
  (
    step eco_signoff signoff run signoff/srlr_eco.toml --record -j "${SIGNOFF_CORES:-11}"
    rm -rf build/srlr_eco/signoff_record
    cp -a build/signoff/srlr_eco build/srlr_eco/signoff_record
    if [ "${RELEASE:-0}" = 1 ]; then
      step eco_release signoff run signoff/srlr_eco.toml --release -j "${SIGNOFF_CORES:-11}"
    fi
  ) &
  (
    step eco_scan_flush tests/scan/run.sh $eco_final/final.odb build/srlr_eco/scan_flush
    step eco_scan_broken_chain tests/scan/broken_chain.sh $eco_final/final.odb build/srlr_eco/scan_broken
    step eco_latency tests/latency/run.sh build/srlr_eco/latency build/srlr_eco/source/rtl
    step eco_floorplan_targets make -s checks-floorplan CHECK_DB=$eco_final/final.odb
    step eco_slvt_share make -s checks-vt CHECK_DB=$eco_final/final.odb
    step eco_loop_one_cycle make -s checks-loop CHECK_DB=$eco_final/final.odb LOOP_SPEF=$eco_final/final.spef \
      LOOP_SLACK_MIN_PS=0
    step eco_views make -s views views-test-lef FINAL_DB=$eco_final/final.odb VIEWS_DIR=build/srlr_eco/views
    step eco_clock_tree make -s clock-reports CLOCK_DB=$eco_final/final.odb CLOCK_SPEF=$eco_final/final.spef \
      CLOCK_REPORT_DIR=build/srlr_eco
  ) &
  wait
) &
wait
for log in signoff release eco_signoff eco_release; do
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
[ "${RELEASE:-0}" = 1 ] && expected=26
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
