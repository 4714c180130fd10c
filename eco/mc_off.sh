#!/bin/sh
# Samarinda-MAR functional ECO stage, MC_OFF

# Usage: eco/mc_off.sh BASE_RESULTS MC_OFF_RESULTS ORFS_COMMAND...
#
# Run it from the project's root. BASE_RESULTS holds the routed 1.0 layout
# of the timing ECO, and the ORFS command must write to MC_OFF_RESULTS
# (FLOW_VARIANT=mc_off). SMAR_ECO_SPARES=0 leaves the spare cells out.
set -e
base=$1
results=$2
shift 2
rounds=${SMAR_ECO_ROUNDS:-3}
jobs=${SMAR_SIGNOFF_JOBS:-8}
spares=${SMAR_ECO_SPARES:-1}
sources=build/mc_off/src
out=build/signoff/mc_off
record=$results/mc_off_record.txt
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libraries="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  $sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib"
new_registers=u_registers.mc_off_q,u_registers.field_mc_off
neighbours=u_registers.mc_off_q=u_registers.no_prev_q,u_registers.field_mc_off=u_registers.field_no_prev
untouched=u_decision,u_sequencer

# The timing ECO keeps a copy of the 1.0 synthesis beside its layout
for file in 6_final.odb 6_final.sdc scan_chains.txt 1_2_yosys.v; do
  if [ ! -f "$base/$file" ]; then
    echo "mc_off: FAIL, no $base/$file"
    exit 1
  fi
done
rm -rf "$results"
mkdir -p "$results" "$(dirname "$out")"
echo "# kind name value" > "$record"

# Time one step of the stage into the record
timed() {
  name=$1
  shift
  started=$(date +%s)
  echo "mc_off: $name"
  "$@"
  echo "step $name $(( $(date +%s) - started ))" >> "$record"
}

# Synthesise the patched RTL as the flow does
patch_sources() {
  sh eco/sources.sh "$sources"
  files=$(python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' \
    "$sources/design.json")
  "$@" "VERILOG_FILES=$files" synth
  test -f "$results/1_2_yosys.v" || { echo "mc_off: FAIL, synthesis wrote no $results/1_2_yosys.v"; exit 1; }
  for register in $(echo "$new_registers" | tr , ' '); do
    grep -q "^ *sg13g2_dfrbpq_1 \\\\$register\\$" "$results/1_2_yosys.v" || \
      { echo "mc_off: FAIL, no flip-flop $register in the patched netlist"; exit 1; }
  done
}
timed synthesis patch_sources "$@"

# Prove which registers changed, and write their cones
timed proof python3 eco/cones.py changed --base "$base/1_2_yosys.v" --patched "$results/1_2_yosys.v" \
  --liberty $libraries --work build/mc_off/proof --out "$results/mc_off_changed.txt" \
  --expect-new "$new_registers" --forbid "$untouched"
timed cones python3 eco/cones.py cone --base "$base/1_2_yosys.v" --patched "$results/1_2_yosys.v" \
  --liberty $libraries --changed "$results/mc_off_changed.txt" --neighbours "$neighbours" \
  --out "$results/mc_off_cone.tcl"

# Write the final layout of a step as the 1.0 timing ECO does
final_layout() {
  test -f "$results/6_1_fill.odb"
  "$@" do-6_report do-gds
  cp "$results/6_1_fill.sdc" "$results/6_final.sdc"
  test -f "$results/6_final.odb"
  test -f "$results/6_final.gds"
}

# Change the routed 1.0 layout
layout_change() {
  cp "$base/6_final.odb" "$results/5_mc_off_start.odb"
  cp "$base/6_final.sdc" "$results/5_mc_off_start.sdc"
  cp "$base/scan_chains.txt" "$results/scan_chains.txt"
  SMAR_ECO_SPARES=$spares SMAR_SPARE_TABLE=$(cd "$results" && pwd)/spares.csv \
    "$@" RUN_SCRIPT="$(pwd)/eco/mc_off.tcl" RUN_LOG_NAME_STEM=5_mc_off run
  final_layout "$@"
}
timed layout layout_change "$@"

# Repair the layout against the last extraction
repair_round() {
  SMAR_ROUND=$round "$@" RUN_SCRIPT="$(pwd)/eco/repair.tcl" RUN_LOG_NAME_STEM=5_mc_off_round$round run
  final_layout "$@"
}

round=0
while :; do
  # Extract and time the layout as sign-off does
  echo "mc_off: round $round, sign-off extraction of $results/6_final.odb"
  rm -rf "${out}_round$round"
  started=$(date +%s)
  set +e
  signoff run -j "$jobs" signoff/smar_mc_off.toml --only parasitics,slack,electrical \
    -D results="$results" --out "${out}_round$round" > "${out}_round$round.log" 2>&1
  set -e
  echo "step extraction_round$round $(( $(date +%s) - started ))" >> "$record"
  tail -n 30 "${out}_round$round.log"
  verdicts=$(python3 - "${out}_round$round/report.json" "$round" "$record" 2>&1 <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
checks = report["checks"]
figures = report["figures"]
with open(sys.argv[3], "a") as record:
    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        for side in ("setup", "hold"):
            values = [value for name, value in figures.items()
                      if name.startswith(f"{side}_slack_") and name.endswith(f"_{corner}_ns")]
            worst = f"{min(values):.3f}" if values else "missing"
            record.write(f"round {sys.argv[2]} {side} {corner} {worst}\n")
print(" ".join(f"{name}={checks[name]['status']}" for name in ("parasitics", "slack", "electrical")))
EOF
) || true
  echo "mc_off: round $round: $verdicts"
  case "$verdicts" in
    *parasitics=pass*slack=pass*electrical=pass*)
      echo "mc_off: met on the sign-off extraction after $round repair rounds"
      echo "met after $round rounds: $verdicts" > "$results/mc_off.status"
      exit 0 ;;
    *parasitics=pass*) ;;
    *)
      echo "mc_off: FAIL, the extraction did not run"
      exit 1 ;;
  esac
  if [ "$round" -ge "$rounds" ]; then
    echo "mc_off: FAIL, still missed after $rounds repair rounds"
    echo "missed after $round rounds: $verdicts" > "$results/mc_off.status"
    exit 1
  fi

  # Repair against that extraction
  round=$((round + 1))
  mv "$results/6_final.odb" "$results/5_repair_start.odb"
  mv "$results/6_final.sdc" "$results/5_repair_start.sdc"
  cp "${out}_round$((round - 1))/parasitics/slow_1p08V_125C.spef" "$results/5_repair_start_slow.spef"
  cp "${out}_round$((round - 1))/parasitics/fast_1p32V_m40C.spef" "$results/5_repair_start_fast.spef"
  rm -f "$results/6_1_fill.odb" "$results/6_final.v" "$results/6_final.gds"
  timed "repair_round$round" repair_round "$@"
done
