#!/bin/sh
# Bad inputs of the MC_OFF register proof

# Usage: tests/cases/mc_off_cones.sh BASE_NETLIST PATCHED_NETLIST WORK
#
# Runs eco/cones.py changed on the two synthesised netlists and on bad
# copies of the patched one, and passes only if the good input passes and
# each bad input fails with its own message.
set -u
base=$1
patched=$2
work=$3
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libraries="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  $sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib"
new=u_registers.mc_off_q,u_registers.field_mc_off
mkdir -p "$work"
failed=0

# Run one case and compare its outcome with the expected one
run_case() {
  name=$1
  netlist=$2
  expected=$3
  shift 3
  python3 eco/cones.py changed --base "$base" --patched "$netlist" --liberty $libraries \
    --work "$work/$name" --out "$work/$name.txt" --forbid u_decision,u_sequencer "$@" > "$work/$name.log" 2>&1
  status=$?
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ]; then echo "mc_off_cones: $name: passes, as it must"; return; fi
  elif [ $status -ne 0 ] && grep -q "cones: FAIL.*$expected" "$work/$name.log"; then
    echo "mc_off_cones: $name: fails, as it must: $(grep 'cones: FAIL' "$work/$name.log")"
    return
  fi
  echo "mc_off_cones: $name: MISS (exit $status), see $work/$name.log"
  failed=1
}

# Give a register of the decision unit another D net
python3 - "$patched" "$work/decision.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"(sg13g2_dfrbpq_1 \\u_decision\.best_cost\[0\]\$\S+\s*\(\s*\.CLK\(clk\),\s*\.D\()(\w+)"
other = re.search(r"sg13g2_dfrbpq_1 \\u_decision\.best_cost\[10\]\$\S+\s*\(\s*\.CLK\(clk\),\s*\.D\((\w+)", text).group(1)
text, count = re.subn(pattern, lambda match: match.group(1) + other, text)
assert count == 1
open(sys.argv[2], "w").write(text)
PY

# Leave a gate unmapped
sed 's/^\(  \)sg13g2_nand2_1 /\1\\$_NAND_ /' "$patched" > "$work/unmapped.v"

run_case good "$patched" pass --expect-new "$new"
run_case decision "$work/decision.v" "the change reaches u_decision" --expect-new "$new"
run_case unmapped "$work/unmapped.v" "unmapped cell" --expect-new "$new"
run_case missing "$patched" "new state elements" --expect-new "$new,u_registers.tune_spare_q"
run_case timeout "$patched" "the proof took over" --expect-new "$new" --timeout 10
if [ $failed -ne 0 ]; then
  echo "mc_off_cones: FAIL"
  exit 1
fi
echo "mc_off_cones: PASS"
