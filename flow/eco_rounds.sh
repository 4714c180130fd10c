#!/bin/sh
# Samarinda-MAR routed timing ECO

# Usage: flow/eco_rounds.sh BASE_RESULTS ECO_RESULTS ORFS_COMMAND...
#
# Each round extracts the layout with the sign-off command, reads its slack
# and electrical verdicts, and stops when both pass. Otherwise flow/eco.tcl
# repairs the layout against that extraction and the next round extracts the
# repaired layout again, because nets that the repair reroutes carry only
# estimated parasitics inside the ECO. The stage fails if the last
# extraction still misses, and leaves that layout as the ECO's result.
set -e
base=$1
eco=$2
shift 2
rounds=${SMAR_ECO_ROUNDS:-3}
out=build/signoff/eco

# Start from the final layout of the flow
rm -rf "$eco"
mkdir -p "$eco" "$out"
cp "$base/1_2_yosys.v" "$base/scan_chains.txt" "$eco/"
for file in 6_final.odb 6_final.sdc 6_final.v 6_final.gds; do
  cp "$base/$file" "$eco/$file"
done

round=0
while :; do
  # Extract and time the layout as sign-off does
  echo "eco_rounds: round $round, sign-off extraction of $eco/6_final.odb"
  rm -rf "$out/round$round"
  set +e
  signoff run -j 8 signoff/smar.toml --only parasitics,slack,electrical \
    -D results="$eco" --out "$out/round$round" > "$out-round$round.log" 2>&1
  set -e
  tail -n 30 "$out-round$round.log"
  verdicts=$(python3 - "$out/round$round/report.json" <<'EOF'
import json
import sys

checks = json.load(open(sys.argv[1]))["checks"]
print(" ".join(f"{name}={checks[name]['status']}" for name in ("parasitics", "slack", "electrical")))
EOF
)
  echo "eco_rounds: round $round: $verdicts"
  case "$verdicts" in
    *parasitics=pass*slack=pass*electrical=pass*)
      echo "eco_rounds: met on the sign-off extraction after $round repair rounds"
      echo "met after $round rounds: $verdicts" > "$eco/eco_rounds.status"
      exit 0 ;;
    *parasitics=pass*) ;;
    *)
      echo "eco_rounds: FAIL, the extraction did not run"
      exit 1 ;;
  esac
  if [ "$round" -ge "$rounds" ]; then
    echo "eco_rounds: FAIL, still missed after $rounds repair rounds"
    echo "missed after $round rounds: $verdicts" > "$eco/eco_rounds.status"
    exit 1
  fi

  # Repair against that extraction
  round=$((round + 1))
  mv "$eco/6_final.odb" "$eco/5_eco_start.odb"
  mv "$eco/6_final.sdc" "$eco/5_eco_start.sdc"
  cp "$out/round$((round - 1))/parasitics/slow_1p08V_125C.spef" "$eco/5_eco_start_slow.spef"
  cp "$out/round$((round - 1))/parasitics/fast_1p32V_m40C.spef" "$eco/5_eco_start_fast.spef"
  rm -f "$eco/6_1_fill.odb" "$eco/6_final.v" "$eco/6_final.gds"
  echo "eco_rounds: round $round, repair"
  "$@" RUN_SCRIPT="$(pwd)/flow/eco.tcl" RUN_LOG_NAME_STEM=5_eco_round$round run
  test -f "$eco/6_1_fill.odb"
  "$@" do-6_report do-gds
  cp "$eco/6_1_fill.sdc" "$eco/6_final.sdc"
  test -f "$eco/6_final.odb"
  test -f "$eco/6_final.gds"
done
