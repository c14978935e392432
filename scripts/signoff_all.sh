#!/usr/bin/env bash
# Sign-off run and the project's own checks
set -u

cd "$(dirname "$0")/.."
flow=${FLOW_DIR:-build/flow}
logs=build/signoff/own
mkdir -p "$logs"
results=()
failed=0

# Run one check, keep its log and its verdict
check() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    results+=("PASS $name")
    # The sign-off command exits 0 when every miss has its pending row, and
    # only its SIGNOFF PASS verdict signs the block off.
    if [ "$name" = signoff ]; then
      local verdict
      verdict=$(grep '^SIGNOFF ' "$logs/$name.log" | tail -n 1)
      if [ "${verdict#SIGNOFF PASS}" = "$verdict" ]; then
        results[-1]="NOT SIGNED OFF: ${verdict:-no SIGNOFF verdict in $logs/$name.log}"
        failed=$((failed + 1))
      fi
    fi
  else
    results+=("FAIL $name, see $logs/$name.log")
    failed=$((failed + 1))
  fi
  tail -n 3 "$logs/$name.log" | sed 's/^/   /'
}

# Run the sign-off command with every check, in both modes. Its record check
# compares the run's figures with the committed runs/signoff.csv of a run
# before it. RECORD=1 (make signoff RECORD=1) renews that file with --record
# instead; a release run leaves it as committed, so that the check compares
# the release with the run before it and not with itself.
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
check signoff signoff run signoff/twu.toml -D flow="$flow" -j 8 "${record[@]}"

# Run the project's own checks on the final layout and the RTL
check scan tests/scan/run.sh "$flow/6_final.odb"
check reset4 tests/reset4/run.sh
check latency tests/latency/run.sh
check floorplan env FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
  openroad -python -no_splash -exit scripts/check_floorplan.py "$flow" "$flow/6_final.odb"
check clocks cat "$flow/reports/6_final_clock.txt"
check views-sdc-self-test tests/views_sdc/run.sh
check vt-self-test env FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" tests/floorplan_vt/run.sh "$flow" "$flow/6_final.odb"

echo "== summary"
printf '%s\n' "${results[@]}"
echo "$(( ${#results[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
