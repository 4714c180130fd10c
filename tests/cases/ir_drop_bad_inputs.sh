#!/usr/bin/env bash
# IR drop check on two bad inputs

# Usage: tests/cases/ir_drop_bad_inputs.sh [DATABASE]
# Passes only when scripts/ir_drop.tcl fails on both cases, for the expected
# reason: TopMetal1 straps cut over the core's centre (the drop must exceed
# the limit), and one VDD feed point moved 20 um off its strap (the point must
# be refused). Takes the VCDs of an earlier scripts/power_sim.sh run, and
# judges the slow corner only unless SMAR_CORNERS says otherwise.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source_odb=${1:-${SMAR_ODB:-$root/build/flow/results/ihp-sg13g2/smar/eco/6_final.odb}}
activity=${SMAR_IR_DIR:-$root/build/ir}
work=${SMAR_WORK:-$root/build/ir/cases}
failures=0

for run in workload bist; do
  if [ ! -s "$activity/$run.vcd" ]; then
    echo "ir_drop_cases: ERROR no $activity/$run.vcd, run scripts/power_sim.sh first"
    exit 1
  fi
done
mkdir -p "$work"
activity=$(cd "$activity" && pwd)
work=$(cd "$work" && pwd)

# Run the check in a folder of its own, on the run's VCDs
run_check() {
  local name=$1
  mkdir -p "$work/$name"
  ln -sf "$activity/workload.vcd" "$work/$name/workload.vcd"
  ln -sf "$activity/bist.vcd" "$work/$name/bist.vcd"
  SMAR_IR_DIR=$work/$name SMAR_CORNERS=${SMAR_CORNERS:-slow} \
    openroad -no_init -no_splash -exit "$root/scripts/ir_drop.tcl" >"$work/$name/check.log" 2>&1
  status=$?
  grep -E '^ir_drop: [a-z]+ +(VDD|VSS) |FAIL|PASS' "$work/$name/check.log"
}

# Straps cut over the centre
echo "ir_drop_cases: cutting the TopMetal1 straps of $source_odb"
if ! SMAR_ODB=$source_odb SMAR_CUT_ODB=$work/cut_straps.odb \
    openroad -no_init -exit -threads 1 "$root/tests/cases/ir_drop_cut_straps.tcl" >"$work/cut_straps.log" 2>&1; then
  echo "ir_drop_cases: ERROR could not build the case, see $work/cut_straps.log"
  exit 1
fi
grep '^ir_drop_cut' "$work/cut_straps.log"
SMAR_ODB=$work/cut_straps.odb run_check cut_straps
if [ $status -eq 1 ] && grep -qE '^ir_drop: [a-z]+ +(VDD|VSS) .* FAIL$' "$work/cut_straps/check.log"; then
  echo "ir_drop_cases: cut_straps failed as expected"
else
  echo "ir_drop_cases: MISS cut_straps: exit $status without a rail over the limit"
  failures=$((failures + 1))
fi

# One VDD feed point off its strap
python3 - "$root/signoff/smar.toml" "$work/off_strap.toml" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("sources.VDD")
point = re.compile(r'\["(\w+)", ([0-9.]+), ([0-9.]+)\]').search(text, start)
moved = f'["{point[1]}", {float(point[2]) + 20.0}, {point[3]}]'
print(f"ir_drop_cases: moving VDD feed point ({point[2]}, {point[3]}) by 20 um in x")
open(sys.argv[2], "w").write(text[:point.start()] + moved + text[point.end():])
EOF
SMAR_ODB=$source_odb SMAR_TOML=$work/off_strap.toml run_check off_strap
if [ $status -eq 1 ] && grep -q 'feed point .* is on no TopMetal1 wire of VDD' "$work/off_strap/check.log"; then
  echo "ir_drop_cases: off_strap failed as expected"
else
  echo "ir_drop_cases: MISS off_strap: exit $status without the feed point refused"
  failures=$((failures + 1))
fi

if [ $failures -eq 0 ]; then
  echo "ir_drop_cases: PASS, the check failed on both bad inputs"
else
  echo "ir_drop_cases: FAIL, $failures bad inputs not caught"
  exit 1
fi
