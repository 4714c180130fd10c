#!/usr/bin/env bash
# Gate-level activity runs for the IR drop check

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${SMAR_NETLIST:-build/flow/results/ihp-sg13g2/smar/eco/6_final.v}
work=${SMAR_IR_DIR:-build/ir}
threads=${SMAR_THREADS:-3}
settle_cycles=${SMAR_SETTLE_CYCLES:-1000}
window_cycles=${SMAR_WINDOW_CYCLES:-2000}
runs=${*:-workload bist}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "power_sim: FAIL $*" >&2
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
command -v verilator >/dev/null || fail "verilator not found"
mkdir -p "$work/sim"
work=$(cd "$work" && pwd)

# Copy the netlist, since the flow may rewrite it during the runs
cp "$netlist" "$work/sim/netlist.v"
echo "power_sim: netlist $netlist ($(md5sum <"$work/sim/netlist.v" | cut -c1-12))"

# Patch a copy of the kit's cell models. Delay every flip-flop and latch
# output by 0.1 ns, because the cells have no delay, and without it a
# register behind a deeper clock branch takes the new value of a register
# that shares its edge. Tie the cells' delayed_* inputs to their pins, since
# Verilator ignores the specify blocks that drive them. Trace the ports but
# not the insides, because OpenSTA reads the activity of pins, not of nets.
sed -E -e 's/^([[:space:]]*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #(0.1) (\2, int_fwire_\3);/' \
       -e '/^[[:space:]]*wire[[:space:]]+delayed_/ s/delayed_([A-Za-z0-9_]+)/delayed_\1 = \1/g' \
       -e 's#^([[:space:]]*(wire|reg)[[:space:]])#/* verilator tracing_off */ \1#' \
       -e 's#^module #/* verilator tracing_on */\nmodule #' \
       "$cells/sg13g2_stdcell.v" >"$work/sim/cells.v"

# Check that every register cell but the clock gates got its delay
undelayed=$(awk '/^module/ { name = $2 } /ihp_(dff|latch)/ { seq[name] = 1 } /buf #\(0\.1\)/ { late[name] = 1 }
                 END { for (n in seq) if (!late[n] && n !~ /lgcp/) print n }' "$work/sim/cells.v")
[ -z "$undelayed" ] || fail "no output delay in $undelayed"

# Trace the netlist and its cells' ports only. A module's file cannot be
# left out when the netlist lies below it, so those go by scope.
{
  echo '`verilator_config'
  for pattern in "model/*" "tb/smar_tb_pkg.sv" "$cells/*" "$srams/*"; do
    echo "tracing_off -file \"$pattern\""
  done
  echo 'tracing_off -scope "power_window" -levels 1'
  echo 'tracing_off -scope "power_window.bench" -levels 1'
} >"$work/sim/trace.vlt"

# Build the bench around the netlist. With tracing on, the netlist under
# this bench stops Verilator 5.046 with an internal error in V3Localize, and
# with that stage off it faults unless gate optimization is off too. The
# bench's own checks run throughout, and a run fails on the first error.
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
echo "power_sim: building with verilator ($threads threads)"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps --trace --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  -DFUNCTIONAL --top-module power_window -o sim --Mdir "$work/sim/obj" -j "$threads" -fno-localize -fno-gate \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  -Itb -Imodel "$work/sim/trace.vlt" "$cells/sg13g2_udp.v" "$work/sim/cells.v" \
  "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$work/sim/netlist.v" $bench_files scripts/power_window.sv >"$work/sim/build.log" 2>&1 ||
  fail "verilator build, see $work/sim/build.log"
echo "power_sim: built in $(( $(date +%s) - start )) s"

# One run for each window, stopped at its end
for run in $runs; do
  case $run in
    workload) test=workload ;;
    bist) test=bist ;;
    *) fail "unknown run $run" ;;
  esac
  vcd=$work/$run.vcd
  log=$work/$run.sim.log
  rm -f "$vcd"
  echo "power_sim: running +test=$test, window $run"
  start=$(date +%s)
  "$work/sim/obj/sim" +test=$test +period_ns=7.5 +power_window=$run +vcd="$vcd" \
    +settle_cycles="$settle_cycles" +window_cycles="$window_cycles" >"$log" 2>&1 ||
    fail "simulation of $run exited with $?, see $log"
  grep '^POWER' "$log" | sed 's/^/power_sim:   /'
  grep -q '^POWER DONE' "$log" || fail "$run ended before its window, see $log"
  if grep -q 'ERROR\|BENCH FAIL\|%Error' "$log"; then
    grep -m 3 'ERROR\|BENCH FAIL\|%Error' "$log" >&2
    fail "the bench reported an error during $run"
  fi
  [ -s "$vcd" ] || fail "no VCD from $run"
  echo "power_sim: $run done in $(( $(date +%s) - start )) s, $(du -h "$vcd" | cut -f1) VCD"
done
