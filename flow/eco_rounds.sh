#!/bin/bash
# ECO stage: repair rounds on the routed database (flow/eco.tcl, with its incremental routing in flow/eco_route.tcl),
# each on the database and extraction that the round before it routed, until the new extraction meets the goals or
# ECO_ROUNDS rounds have run. The best round's routed database, extraction and reports become the stage's own.
#
# One round is not enough: R14's repair reached +5.0 ps on its estimate, but the incremental routing of its 543
# touched nets (and of a failed pin's neighbourhood) left -49.5 ps at SS on the new extraction. A probe of a second
# round on that extraction reached +5.1 ps with 21 resized cells (run record R14, ECO stage).
#
# Environment: STAGE_DIR (the stage folder), INPUT_DB (the routed database), OPENROAD (the command), ECO_ROUNDS,
# ECO_SETUP_GOAL and ECO_HOLD_GOAL (ps, on the new extraction), and the settings that flow/eco.tcl reads. Each round
# gets ECO_ROUND (its number) and ECO_SPEF (the round before's extraction, empty in the first).
set -euo pipefail
: "${STAGE_DIR:?}" "${INPUT_DB:?}" "${OPENROAD:?}" "${ECO_ROUNDS:?}" "${ECO_SETUP_GOAL:?}" "${ECO_HOLD_GOAL:?}"

results="eco.odb after.spef timing.rpt eco_drc.rpt antenna.rpt verdict.txt"
for name in $results; do
  rm -f "$STAGE_DIR/$name"
done
rm -rf "$STAGE_DIR"/round_*

# a verdict line's value, or a failure when the line is missing or not a number
value() {
  local found
  found=$(awk -v key="$1" '$1 == key { print $2 }' "$2")
  if ! [[ "$found" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "eco: no value for $1 in $2" >&2
    exit 1
  fi
  echo "$found"
}

input=$INPUT_DB
spef=
last=
best=
for round in $(seq 1 "$ECO_ROUNDS"); do
  dir=$STAGE_DIR/round_$round
  mkdir -p "$dir"
  echo "eco: round $round on $input"
  if ! STAGE_DIR=$dir INPUT_DB=$input ECO_SPEF=$spef ECO_ROUND=$round $OPENROAD -log "$dir/eco.log" "$FLOW_DIR/eco.tcl"; then
    if [ "$round" -eq 1 ]; then
      echo "eco: round 1 failed, see $dir/eco.log" >&2
      exit 1
    fi
    # a later round starts from a routed, extracted result, which stands when the round fails
    echo "eco: round $round failed, see $dir/eco.log; the best round before it stands"
    break
  fi
  verdict=$dir/verdict.txt
  setup=$(value setup_ps "$verdict")
  hold=$(value hold_ps "$verdict")
  electrical=$(value electrical_violations "$verdict")
  touched=$(value touched_nets "$verdict")
  echo "eco: round $round: setup $setup ps, hold $hold ps, $electrical electrical violations, $touched nets touched"
  # The stage keeps the best round, not the last: in R16 a third round's pin swaps reached +5.1 ps on the repair's
  # estimate, and its routing left -4.9 ps against the second round's -3.9 ps. Best is the fewest pins over a limit,
  # then the least negative slack (setup and hold added); a later round wins a tie.
  score=$(awk -v s="$setup" -v h="$hold" -v e="$electrical" \
    'BEGIN { printf "%d %.2f", e, (s < 0 ? -s : 0) + (h < 0 ? -h : 0) }')
  if [ -z "$last" ] || awk -v a="$score" -v b="$best" \
       'BEGIN { split(a, x, " "); split(b, y, " "); exit !(x[1] < y[1] || (x[1] == y[1] && x[2] <= y[2])) }'; then
    last=$dir
    best=$score
  fi
  if awk -v s="$setup" -v h="$hold" -v sg="$ECO_SETUP_GOAL" -v hg="$ECO_HOLD_GOAL" -v e="$electrical" \
       'BEGIN { exit !(s >= sg && h >= hg && e == 0) }'; then
    echo "eco: goals met after round $round"
    break
  fi
  if [ "$touched" -eq 0 ]; then
    echo "eco: round $round changed nothing; goals not met"
    break
  fi
  if [ "$round" -eq "$ECO_ROUNDS" ]; then
    echo "eco: goals not met after $round rounds"
  fi
  input=$dir/eco.odb
  spef=$dir/after.spef
done

echo "eco: the stage keeps $last"
for name in $results; do
  if [ ! -f "$last/$name" ]; then
    echo "eco: $last/$name is missing" >&2
    exit 1
  fi
done
# the database last, since make takes it as the stage's result
for name in after.spef timing.rpt eco_drc.rpt antenna.rpt verdict.txt eco.odb; do
  ln -f "$last/$name" "$STAGE_DIR/$name"
done
