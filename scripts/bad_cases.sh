#!/usr/bin/env bash
# Bad cases of the scan, reset and clock checks
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=${CHECKS_BUILD:-build/checks}/bad
results=${CHECKS_RESULTS:-build/flow/results}
mkdir -p "$out"
count=0
failures=0

# Run a check on one bad case: it must fail, and print the line that the case expects
expect_failure() {
  local name=$1 expect=$2
  shift 2
  local log=$out/$name.log
  count=$((count + 1))
  if [[ -z $expect ]]; then
    echo "  $name: no Expect line"
    failures=$((failures + 1))
    return
  fi
  echo "  $name: must fail with /$expect/"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "  $name: PASSED, but must fail (see $log)"
    failures=$((failures + 1))
  elif ! grep -Eq -- "$expect" "$log"; then
    echo "  $name: failed otherwise, $(grep -E 'FAIL' "$log" | tail -n 1) (see $log)"
    failures=$((failures + 1))
  else
    echo "  $name: rejected in $((SECONDS - start)) s, $(grep -E -m 1 -- "$expect" "$log")"
  fi
}

# Require at least one case of each kind
shopt -s nullglob
require() {
  if [[ $# -eq 0 ]]; then
    echo "  no case of this kind in tests/cases"
    failures=$((failures + 1))
  fi
}

echo "scan shift simulation: spoiled copies of the netlist"
require tests/cases/scan_*.txt
for file in tests/cases/scan_*.txt; do
  name=$(basename "$file" .txt)
  expect_failure "$name" "$(sed -n 's/^# Expect: //p' "$file")" \
    scripts/scan_shift_sim.py --results "$results" ${SCAN_SIM_NETLIST:+--netlist "$SCAN_SIM_NETLIST"} \
    --case "$file" --out "$out/$name"
done

echo "reset check: patched copies of the RTL"
require tests/cases/reset_*.patch
for file in tests/cases/reset_*.patch; do
  name=$(basename "$file" .patch)
  expect_failure "$name" "$(sed -n 's/^Expect: //p' "$file")" \
    scripts/reset_xcheck.py --case "$file" --out "$out/$name"
done

echo "clock targets: spoiled layouts"
require tests/cases/clock_*.tcl
for file in tests/cases/clock_*.tcl; do
  name=$(basename "$file" .tcl)
  expect_failure "$name" "$(sed -n 's/^# Expect: //p' "$file")" \
    scripts/clock_targets.py --results "$results" ${CLOCK_LAYOUT:+--layout "$CLOCK_LAYOUT"} \
    ${CLOCK_SPEF:+--spef "$CLOCK_SPEF"} --case "$file" --out "$out/$name"
done

echo "clock targets: spoiled figure reports"
require tests/cases/clock_report_*.txt
for file in tests/cases/clock_report_*.txt; do
  name=$(basename "$file" .txt)
  expect_failure "$name" "$(sed -n 's/^# Expect: //p' "$file")" \
    scripts/clock_targets.py --report "$file" --out "$out/$name"
done

if [[ $failures -eq 0 ]]; then
  echo "BAD CASES PASS: $count cases, each rejected"
else
  echo "BAD CASES FAIL: $failures of $count cases not rejected as expected"
  exit 1
fi
