#!/usr/bin/env bash
# Self-test of the written-constraints refusal of scripts/views_sdc.tcl
#
# Runs views_unresolved (scripts/views_sdc_refuse.tcl) in tclsh on three
# constraint files: two that still call or read what write_sdc should have
# resolved must be refused at the lines given, and one whose names hold the
# same words must pass. Exits 1 on any other result.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/views_sdc
failed=0

# Print the lines that views_unresolved refuses in a file, as "N: WORD" each
refused() {
  local script
  script=$(mktemp)
  cat > "$script" <<'TCL'
source [lindex $argv 0]
set channel [open [lindex $argv 1]]
set body [read $channel]
close $channel
puts [join [views_unresolved $body] ,]
TCL
  tclsh "$script" "$root/scripts/views_sdc_refuse.tcl" "$1"
  local status=$?
  rm -f "$script"
  return $status
}

# Compare what a file gave with what it must give
expect() {
  local file=$1 wanted=$2 got
  if ! got=$(refused "$here/$file"); then
    echo "FAIL $file: tclsh stopped"
    failed=1
    return
  fi
  if [ "$got" = "$wanted" ]; then
    echo "PASS $file: refused [${got}], as it must be"
  else
    echo "FAIL $file: refused [${got}], wanted [${wanted}]"
    failed=1
  fi
}

expect sources_file.sdc "4: source"
expect calls_arrival.sdc "3: at_mean_arrival,4: mean_clock_arrival,5: \$::"
expect name_holds_source.sdc ""

if [ "$failed" -ne 0 ]; then
  echo "VIEWS SDC SELF-TEST FAILED"
  exit 1
fi
echo "VIEWS SDC SELF-TEST PASSED"
