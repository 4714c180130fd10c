#!/usr/bin/env bash
# March test on faulty memories

# Usage: tests/cases/bist_fault.sh [rtl|netlist] [NETLIST]
# SMAR_RTL, SMAR_WORK and SMAR_THREADS override the RTL folder, work folder and threads.
# Builds the testbench under tests/cases/smar_bist_fault.sv, which forces a
# read data bit of one macro, and runs +test=bist_fault for each case below.
# Every case with a fault must pass, with exactly its macro failing in the
# status. A retention fault shows only in the last compare of the test, so
# it fails a controller that stops comparing early. The case that names a
# macro but injects nothing must fail.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mode=${1:-rtl}
netlist=${2:-${SMAR_NETLIST:-build/flow/results/ihp-sg13g2/smar/eco/6_final.v}}
work=${SMAR_WORK:-build/sim/bist_fault}/$mode
threads=${SMAR_THREADS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "bist_fault: FAIL $*"
  exit 1
}

case $mode in
  rtl)
    design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    # SMAR_RTL names another copy of rtl/, such as one with a mutant
    if [ -n "${SMAR_RTL:-}" ]; then
      design=$(for file in $design; do echo "$SMAR_RTL/$(basename "$file")"; done)
      echo "bist_fault: RTL from $SMAR_RTL"
    fi ;;
  netlist)
    [ -f "$netlist" ] || fail "no netlist $netlist"
    mkdir -p "$work"
    cp "$netlist" "$work/netlist.v"
    echo "bist_fault: netlist $netlist ($(md5sum <"$work/netlist.v" | cut -c1-12))"
    design=$work/netlist.v ;;
  *) fail "unknown mode $mode" ;;
esac
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Patch a copy of the kit's cell models as scripts/power_sim.sh does: delay
# each flip-flop and latch output by 0.1 ns, because the cells have no delay
# and the netlist's clock tree would otherwise race them, and tie the
# delayed_* inputs to their pins, since Verilator ignores the specify blocks
# that drive them.
sed -E -e 's/^([[:space:]]*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #(0.1) (\2, int_fwire_\3);/' \
       -e '/^[[:space:]]*wire[[:space:]]+delayed_/ s/delayed_([A-Za-z0-9_]+)/delayed_\1 = \1/g' \
       "$cells/sg13g2_stdcell.v" >"$work/cells.v"

# Build the bench around the design
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
echo "bist_fault: building the $mode bench with verilator ($threads threads)"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module smar_bist_fault -o bench --Mdir "$work/obj" \
  -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Itb -Imodel \
  "$cells/sg13g2_udp.v" "$work/cells.v" \
  "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $design $bench_files tests/cases/smar_bist_fault.sv >"$work/build.log" 2>&1 ||
  fail "verilator build, see $work/build.log"
echo "bist_fault: built in $(( $(date +%s) - start )) s"

# Cases: name, plusargs, expected verdict
cases=(
  "clean|+fault=none|PASS"
  "bank3_stuck1|+macro=bank3 +fault=stuck1 +bit=5|PASS"
  "vector1_stuck0|+macro=vector1 +fault=stuck0 +bit=11|PASS"
  "bank3_retention|+macro=bank3 +fault=retention +bit=17|PASS"
  "vector0_retention|+macro=vector0 +fault=retention +bit=2|PASS"
  "vector1_not_injected|+macro=vector1 +fault=none|FAIL"
)
if [ "$mode" = rtl ]; then
  for k in 0 1 2 4 5 6 7; do cases+=("bank${k}_stuck0|+macro=bank$k +fault=stuck0 +bit=$(( 3 * k + 1 ))|PASS"); done
  cases+=("vector0_stuck1|+macro=vector0 +fault=stuck1 +bit=15|PASS")
  cases+=("vector2_stuck1|+macro=vector2 +fault=stuck1 +bit=0|PASS")
fi

# Start the RTL from zeros, as the bench check does, because its assertions
# are not held off until reset. Start the netlist from random values, and
# the clean case from all ones too.
misses=0
start_values=+verilator+rand+reset+0
if [ "$mode" = netlist ]; then
  start_values=+verilator+rand+reset+2
  cases+=("clean_ones|+fault=none +verilator+rand+reset+1|PASS")
fi
for entry in "${cases[@]}"; do
  IFS='|' read -r name plusargs expected <<<"$entry"
  log=$work/$name.log
  values=$start_values
  case $plusargs in *rand+reset*) values= ;; esac
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout 3600 "$work/obj/bench" +verilator+seed+$(( ${#name} + 1 )) $values +test=bist_fault $plusargs \
    +period_ns=7.5 >"$log" 2>&1
  status=$?
  verdict=FAIL
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
     ! grep -q 'BENCH FAIL\|%Error\|ERROR' "$log"; then
    verdict=PASS
  fi
  seconds=$(( $(date +%s) - start ))
  if [ "$verdict" = "$expected" ]; then
    echo "bist_fault: $name $verdict as expected ($seconds s) $(grep -m 1 'BIST fail bits\|BENCH FAIL' "$log")"
  else
    echo "bist_fault: MISS $name $verdict, expected $expected ($seconds s), see $log"
    misses=$(( misses + 1 ))
  fi
done
[ $misses -eq 0 ] || fail "$misses cases missed"
echo "bist_fault: PASS, every $mode case as expected"
