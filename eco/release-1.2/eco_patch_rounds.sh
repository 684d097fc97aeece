#!/bin/bash
# ECO stage of release 1.2: the release's repair rounds (flow/eco_rounds.sh) on the routed patch, unless the patch's
# own route already meets the rounds' goals. The rounds stop as soon as a round's new extraction meets the goals;
# here the same test runs on the patch's extraction before the first round. In R20 the routed patch read +1.32 ps
# setup, +4.94 ps hold and no pin over a limit, and a first round swapped the Vt of one cell, touched no net, and
# would still have run a full detailed-routing session for nothing.
#
# Environment: STAGE_DIR (the rounds' folder), PATCH_DIR (the routed patch: eco.odb and its verdict.txt,
# after.spef, timing.rpt, eco_drc.rpt and antenna.rpt from flow/eco_route.tcl), ECO_SETUP_GOAL and ECO_HOLD_GOAL
# (ps), and what flow/eco_rounds.sh reads.
set -euo pipefail
: "${STAGE_DIR:?}" "${PATCH_DIR:?}" "${ECO_SETUP_GOAL:?}" "${ECO_HOLD_GOAL:?}"

results="after.spef timing.rpt eco_drc.rpt antenna.rpt verdict.txt eco.odb"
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

verdict=$PATCH_DIR/verdict.txt
setup=$(value setup_ps "$verdict")
hold=$(value hold_ps "$verdict")
electrical=$(value electrical_violations "$verdict")
echo "eco: the routed patch: setup $setup ps, hold $hold ps, $electrical electrical violations"
if awk -v s="$setup" -v h="$hold" -v sg="$ECO_SETUP_GOAL" -v hg="$ECO_HOLD_GOAL" -v e="$electrical" \
     'BEGIN { exit !(s >= sg && h >= hg && e == 0) }'; then
  echo "eco: the routed patch meets the goals (setup >= $ECO_SETUP_GOAL ps, hold >= $ECO_HOLD_GOAL ps, no pin over a" \
    "limit); no round runs, and the stage keeps the patch's routed database"
  for name in $results; do
    if [ ! -f "$PATCH_DIR/$name" ]; then
      echo "eco: $PATCH_DIR/$name is missing" >&2
      exit 1
    fi
  done
  # the database last, since make takes it as the stage's result
  for name in $results; do
    ln -f "$PATCH_DIR/$name" "$STAGE_DIR/$name"
  done
  exit 0
fi
echo "eco: the routed patch misses the goals; the release's rounds run on it"
INPUT_DB=$PATCH_DIR/eco.odb exec bash "$FLOW_DIR/eco_rounds.sh"
