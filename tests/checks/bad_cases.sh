#!/bin/sh
# Each of the project's own checks must fail on a broken input. Exits non-zero if any of them passes.
set -u
placed=$1
out=build/srlr/bad_cases
mkdir -p "$out"
odb_python="openroad -python -no_init -exit"
$odb_python tests/checks/make_bad.py "$placed" "$out" > "$out/make_bad.log" 2>&1 || { echo "could not write the broken databases"; exit 1; }

status=0
expect_failure() {
  name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "MISSED  $name: the check passed on a broken input"
    status=1
  else
    echo "caught  $name"
  fi
}

expect_failure utilization_sparse $odb_python scripts/l_utilization.py "$out/sparse.odb"
expect_failure floorplan_sparse $odb_python scripts/check_floorplan.py "$out/sparse.odb"
expect_failure floorplan_misplaced $odb_python scripts/check_floorplan.py "$out/misplaced.odb"
expect_failure vt_leaky $odb_python scripts/vt_share.py "$out/leaky.odb"
expect_failure loop_no_register env INPUT_DB="$placed" LOOP_REGISTERS="u_phase_stepper.no_such_register*" openroad -no_init -exit scripts/loop_slack.tcl
expect_failure loop_bound env INPUT_DB="$placed" LOOP_SLACK_MIN_PS=943 openroad -no_init -exit scripts/loop_slack.tcl
# the flow's own stopping checks: the unchanged database passes, each broken input stops it
sed 's/cdef_eol cdef_eos}\]$/cdef_eol cdef_eos cdef_last}]/' constraints/func.sdc > "$out/unmatched.sdc"
grep -v 'set_output_delay .* \[get_ports {dst_valid' constraints/func.sdc > "$out/unconstrained.sdc"
flow_checks="openroad -no_init -exit tests/checks/flow_checks.tcl"
if env INPUT_DB="$placed" CHECK_SDC=constraints/func.sdc $flow_checks > "$out/flow_clean.log" 2>&1; then
  echo "passed  flow_clean"
else
  echo "FAILED  flow_clean: the flow's checks stop the unchanged database"
  status=1
fi
expect_failure flow_unmatched env INPUT_DB="$placed" CHECK_SDC="$out/unmatched.sdc" $flow_checks
expect_failure flow_unconstrained env INPUT_DB="$placed" CHECK_SDC="$out/unconstrained.sdc" $flow_checks
expect_failure flow_illegal_memory env INPUT_DB="$out/misplaced.odb" CHECK_SDC=constraints/func.sdc $flow_checks
expect_failure flow_open_supply env INPUT_DB="$out/open_supply.odb" CHECK_SDC=constraints/func.sdc $flow_checks
exit $status
