#!/bin/sh
# Bad inputs of the MC_OFF stage's layout checks

# Usage: tests/cases/mc_off_layout_checks.sh BASE_RESULTS MC_OFF_RESULTS ORFS_COMMAND...
#
# Runs the layout step of eco/mc_off.tcl on the routed 1.0 layout, and the
# repair round of eco/repair.tcl on the start of the stage's first repair
# round, up to the end of their checks, once as they stand and once for
# each bad input, each in a flow variant of its own. A line put into a copy
# of the script makes the bad input: a start cell moved by one site after
# the placement check, a start cell deleted without a record, or 25 more
# flip-flops in one chain. Passes only if the good cases reach the end of
# the checks and each bad case stops with its own message. The copies stop
# before routing.
set -u
base=$1
mc_off=$2
shift 2
orfs="$*"
failed=0
for file in "$base/6_final.odb" "$base/6_final.sdc" "$base/scan_chains.txt" "$mc_off/mc_off_cone.tcl" \
  "$mc_off/5_repair_start.odb" "$mc_off/5_repair_start.sdc" "$mc_off/5_repair_start_slow.spef" \
  "$mc_off/5_repair_start_fast.spef"; do
  if [ ! -f "$file" ]; then
    echo "mc_off_layout_checks: ERROR no $file"
    exit 1
  fi
done

# Run the layout step or the repair round with one line put in ahead of a
# marker line
run_case() {
  step=$1
  name=$2
  marker=$3
  line=$4
  expected=$5
  variant=mc_off_case_${step}_$name
  results=$(dirname "$mc_off")/$variant
  rm -rf "$results"
  mkdir -p "$results/script"
  if [ "$step" = layout ]; then
    cp "$base/6_final.odb" "$results/5_mc_off_start.odb"
    cp "$base/6_final.sdc" "$results/5_mc_off_start.sdc"
    cp "$base/scan_chains.txt" "$results/scan_chains.txt"
    cp "$mc_off/mc_off_cone.tcl" "$results/mc_off_cone.tcl"
    cp eco/spares.tcl "$results/script/spares.tcl"
    script=mc_off.tcl
  else
    for file in 5_repair_start.odb 5_repair_start.sdc 5_repair_start_slow.spef 5_repair_start_fast.spef; do
      cp "$mc_off/$file" "$results/$file"
    done
    script=repair.tcl
  fi
  python3 - "eco/$script" "$results/script/$script" "$marker" "$line" <<'EOF' || { failed=1; return; }
import sys

source, target, marker, line = sys.argv[1:]
lines = open(source).read().split("\n")
stop = lines.index("# Take up the wires of every net whose pins changed")
lines[stop:stop] = ['puts "mc_off_case: end of the checks"', "exit 0", ""]
if line:
    if lines.count(marker) != 1:
        sys.exit(f"mc_off_layout_checks: ERROR marker {marker!r} found {lines.count(marker)} times")
    at = lines.index(marker)
    lines[at:at] = [line]
open(target, "w").write("\n".join(lines))
EOF
  log=$results/case.log
  echo "mc_off_layout_checks: $step $name"
  SMAR_ECO_SPARES=1 SMAR_SPARE_TABLE=$results/spares.csv SMAR_ROUND=1 \
    $orfs FLOW_VARIANT=$variant RUN_SCRIPT="$results/script/$script" RUN_LOG_NAME_STEM=5_mc_off_case run \
    > "$log" 2>&1
  if [ "$expected" = pass ]; then
    if grep -q "^mc_off_case: end of the checks" "$log" && ! grep -q "start cells moved\|Error:" "$log"; then
      echo "mc_off_layout_checks: $step $name: reaches the end of the checks, as it must"
      return
    fi
  elif grep -q "$expected" "$log" && ! grep -q "^mc_off_case: end of the checks" "$log"; then
    echo "mc_off_layout_checks: $step $name: stops, as it must: $(grep -m1 "$expected" "$log")"
    return
  fi
  echo "mc_off_layout_checks: $step $name: MISS, see $log"
  tail -n 5 "$log"
  failed=1
}

# Pick a start cell that the change keeps
pick='foreach victim [dict keys $start] { set inst [$block findInst $victim]; if {$inst ne "NULL" && [string match "u_*" $victim]} break }'

run_case layout good "" "" pass
run_case layout moved "set moved 0" \
  "$pick"'; lassign [$inst getLocation] x y; $inst setLocation [expr {$x + round(0.48 * $dbu)}] $y; puts "mc_off_case: $victim moved by one site"' \
  "mc_off: 1 start cells moved"
run_case layout gone "set moved 0" \
  "$pick"'; odb::dbInst_destroy $inst; puts "mc_off_case: $victim deleted"' \
  "start cells are gone"
run_case layout chain "# Write the chain order and check the balance" \
  'for {set i 0} {$i < 25} {incr i} { dict lappend chain_lines 0 "0 x mc_off_case_$i clk" }' \
  "over 2%"
run_case repair good "" "" pass
run_case repair moved "set moved 0" \
  "$pick"'; lassign [$inst getLocation] x y; $inst setLocation [expr {$x + round(0.48 * [$block getDbUnitsPerMicron])}] $y; puts "mc_off_case: $victim moved by one site"' \
  "repair: 1 start cells moved"

if [ $failed -ne 0 ]; then
  echo "mc_off_layout_checks: FAIL"
  exit 1
fi
echo "mc_off_layout_checks: PASS, both good cases pass and 4 bad inputs stop the stage"
