#!/usr/bin/env bash
# Self-test of the Vt plan item of scripts/check_floorplan.py
#
# Run as: tests/floorplan_vt/run.sh BUILD DB
#
# Writes a copy of DB with 30% of the counted cells SLVT and as many LVT fill
# cells again (tests/floorplan_vt/slvt_broken.py), runs the floorplan check on
# it and passes only when the check fails the item "Vt plan" at 30.0%: a
# count that took the fill cells in would read 15.0% and pass.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=${1:?usage: tests/floorplan_vt/run.sh BUILD DB}
db=${2:?usage: tests/floorplan_vt/run.sh BUILD DB}
work=build/floorplan_vt
mkdir -p "$work"
flow_home=${FLOW_HOME:-/opt/orfs/flow}

if ! env FLOW_HOME="$flow_home" openroad -python -no_splash -exit tests/floorplan_vt/slvt_broken.py \
    "$db" "$work/slvt_broken.odb" > "$work/bad_input.log" 2>&1; then
  echo "FAIL: the bad input was not written, see $work/bad_input.log"
  tail -n 3 "$work/bad_input.log"
  exit 1
fi
grep '^bad input' "$work/bad_input.log"
env FLOW_HOME="$flow_home" openroad -python -no_splash -exit scripts/check_floorplan.py \
  "$build" "$work/slvt_broken.odb" > "$work/check.log" 2>&1
status=$?
line=$(grep '^\(PASS\|FAIL\) Vt plan' "$work/check.log")
echo "check on the bad input: ${line:-no Vt plan line}, exit $status"
if [ "$status" -ne 0 ] && [[ "$line" == "FAIL Vt plan: "*"(30.0%, at most 28%"* ]]; then
  echo "VT SELF-TEST PASSED: the check fails the bad input on its Vt plan"
  exit 0
fi
echo "VT SELF-TEST FAILED: see $work/check.log"
exit 1
