#!/usr/bin/env bash
# Clock check on a detoured tree

# Usage: tests/cases/clock_detour.sh [DATABASE]
# Passes only when scripts/clock_check.sh fails on the detoured copy of the
# database, with the insertion miss at one of the detoured sinks.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source_odb=${1:-${SMAR_ODB:-$root/build/flow/results/ihp-sg13g2/smar/eco/6_final.odb}}
work=${SMAR_WORK:-$root/build/clock/detour}
mkdir -p "$work"

# Build the bad layout
echo "clock_detour: detouring four clk sinks of $source_odb"
if ! SMAR_ODB=$source_odb SMAR_DETOUR_ODB=$work/clock_detour.odb \
    openroad -no_init -exit -threads 1 "$root/tests/cases/clock_detour.tcl" >"$work/detour.log" 2>&1; then
  echo "clock_detour: ERROR could not build the case, see $work/detour.log"
  exit 1
fi
grep '^clock_detour' "$work/detour.log"

# Run the check in functional mode at both corners
SMAR_MODES=func SMAR_WORK=$work/check "$root/scripts/clock_check.sh" "$work/clock_detour.odb" >"$work/check.log" 2>&1
status=$?
grep -E '^clock_check: .*(MISS|ERROR)|^mode |^func ' "$work/check.log"

# Expect a failure for the right reason
sinks=$(sed -n 's/^clock_detour: detoured //p' "$work/detour.log")
expected=1
if [ $status -ne 1 ]; then
  echo "clock_detour: the check exited $status, expected 1"
  expected=0
fi
named=0
for sink in $sinks; do
  grep -F "MISS clk insertion" "$work/check.log" | grep -qF "$sink" && named=1
done
if [ $named -eq 0 ]; then
  echo "clock_detour: no insertion miss names a detoured sink"
  expected=0
fi
for miss in "MISS clk skew" "MISS clk arrives outside"; do
  if ! grep -q "$miss" "$work/check.log"; then
    echo "clock_detour: no '$miss' line"
    expected=0
  fi
done
if [ $expected -eq 0 ]; then
  echo "clock_detour: FAIL, see $work/check.log"
  exit 1
fi
echo "clock_detour: PASS, the check failed on the detoured tree"
