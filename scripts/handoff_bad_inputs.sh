#!/bin/bash
# Hand-off checks on bad inputs

# Damage copies of a built hand-off, its layout and its sign-off run
handoff=$(realpath "$1")
eco=$(realpath "$2")
signoff=$(realpath "$3")
python=${PYTHON_EXE:-python3}
tech=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
work=$handoff/work/bad
rm -rf "$work"
mkdir -p "$work"
cd "$(dirname "$0")/.." || exit 1
caught=0
missed=0

# Run one check and expect it to fail with the message
expect() {
  local name=$1 message=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "handoff_bad_inputs: MISSED $name: the check passed"
    missed=$((missed + 1))
  elif grep -q -- "$message" "$work/$name.log"; then
    echo "handoff_bad_inputs: caught $name: $(grep -m1 -- "$message" "$work/$name.log")"
    caught=$((caught + 1))
  else
    echo "handoff_bad_inputs: MISSED $name: failed without '$message', log $work/$name.log"
    missed=$((missed + 1))
  fi
}

# A sign-off run of another layout, and parasitics older than the GDS
mkdir -p "$work/signoff/parasitics" "$work/signoff/layout"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  ln -s "$signoff/parasitics/$corner.spef" "$work/signoff/parasitics/$corner.spef"
done
ln -s "$signoff/layout/final.v" "$signoff/layout/final.pg.v" "$work/signoff/layout/"
sed 's/"[0-9a-f]\{64\}"/"0000000000000000000000000000000000000000000000000000000000000000"/' \
  "$signoff/report.json" > "$work/signoff/report.json"
expect other_layout "is not a file that the sign-off run read" \
  "$python" scripts/handoff_inputs.py --eco "$eco" --signoff "$work/signoff" --verdicts "PASS FAIL" --record "$work/source.json"
mkdir -p "$work/old/parasitics" "$work/old/layout"
cp "$signoff/report.json" "$work/old/"
ln -s "$signoff/layout/final.v" "$signoff/layout/final.pg.v" "$work/old/layout/"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  cp "$signoff/parasitics/$corner.spef" "$work/old/parasitics/"
  touch -d "@$(( $(stat -c %Y "$eco/6_final.gds") - 60 ))" "$work/old/parasitics/$corner.spef"
done
expect old_parasitics "is older than" \
  "$python" scripts/handoff_inputs.py --eco "$eco" --signoff "$work/old" --verdicts "PASS FAIL" --record "$work/source.json"
rm -rf "$work/old"

# An abstract with a TopMetal2 obstruction
sed 's/^    LAYER TopMetal1 ;$/    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n    LAYER TopMetal1 ;/' \
  "$handoff/work/raw.lef" > "$work/raw_topmetal2.lef"
expect lef_topmetal2 "FAIL obstructions on" \
  "$python" scripts/handoff_lef.py --raw "$work/raw_topmetal2.lef" --tech "$tech" \
  --layers Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1 --free TopMetal2 --lef "$work/x.lef" --pins "$work/x.csv"

# A GDS with a foreign wire beside a pin and a TopMetal2 shape
cat > "$work/damage.py" << 'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
top.shapes(layout.layer(30, 0)).insert(db.DBox(0.0, 1211.45, 0.5, 1211.6))
top.shapes(layout.layer(134, 0)).insert(db.DBox(100, 100, 110, 110))
layout.write(sys.argv[2])
EOF
"$python" "$work/damage.py" "$handoff/smar.gds" "$work/damaged.gds"
expect gds_foreign "metal of no pin" \
  "$python" scripts/handoff_gds.py --gds "$work/damaged.gds" --lef "$handoff/smar.lef" --top smar --die 2268.0,1417.5
expect gds_topmetal2 "TopMetal2 has shapes" \
  "$python" scripts/handoff_gds.py --gds "$work/damaged.gds" --lef "$handoff/smar.lef" --top smar --die 2268.0,1417.5

# An abstract whose Metal3 obstruction covers the pins
awk '/^    LAYER Metal3 ;$/ {print; print "     RECT  0 0 2268 1417.5 ;"; skip = 1; next}
     /^    LAYER/ {skip = 0} !(skip && /RECT/)' "$handoff/smar.lef" > "$work/covered.lef"
expect lef_covered "covers pin shape" \
  env SMAR_TECH_LEF="$tech" SMAR_LEF="$work/covered.lef" SMAR_DIE=2268.0,1417.5 \
  SMAR_OBS_LAYERS=Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1 SMAR_FREE_LAYERS=TopMetal2 \
  openroad -no_init -no_splash -exit scripts/handoff_lef_check.tcl

# A model whose tdo is an input
sed '/pin("tdo")/,/direction/ s/direction : output;/direction : input;/' \
  "$handoff/smar_func_slow_1p08V_125C.lib" > "$work/tdo_input.lib"
echo 'module smar_wrapper (); smar u_smar (); endmodule' > "$work/wrapper.v"
expect lib_direction "model port tdo is input" \
  env SMAR_TECH_LEF="$tech" SMAR_LEF="$handoff/smar.lef" SMAR_DIE=2268.0,1417.5 \
  SMAR_OBS_LAYERS=Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1 SMAR_FREE_LAYERS=TopMetal2 \
  SMAR_LIB="$work/tdo_input.lib" SMAR_WRAPPER="$work/wrapper.v" \
  openroad -no_init -no_splash -exit scripts/handoff_lef_check.tcl

# A fast model with the slow delays
expect lib_corners "no shorter at the fast corner" \
  "$python" scripts/handoff_liberty.py compare --slow "$handoff/smar_func_slow_1p08V_125C.lib" \
  --fast "$handoff/smar_func_slow_1p08V_125C.lib"

# Constraints with a period that sign-off did not time, and parasitics
# without one loaded net, read back beside the other views
mkdir -p "$work/views/work"
for path in "$handoff"/*; do
  [ -f "$path" ] && ln -s "$path" "$work/views/"
done
rm "$work/views/smar_func_slow_1p08V_125C.sdc" "$work/views/smar_fast_1p32V_m40C.spef"
sed 's/^create_clock -name clk -period 7.500000/create_clock -name clk -period 7.000000/' \
  "$handoff/smar_func_slow_1p08V_125C.sdc" > "$work/views/smar_func_slow_1p08V_125C.sdc"
"$python" - "$handoff/smar_fast_1p32V_m40C.spef" "$work/views/smar_fast_1p32V_m40C.spef" << 'EOF'
import sys
text = open(sys.argv[1]).read()
start = text.index("*D_NET", text.index("*D_NET") + 1)
end = text.index("*END", start) + len("*END\n")
open(sys.argv[2], "w").write(text[:start] + text[end:])
EOF
readback() {
  "$python" scripts/handoff_readback.py --handoff "$work/views" --signoff "$signoff" --chains "$eco/scan_chains.txt" \
    --modes func --die 2268.0,1417.5 --only "$1"
}
expect sdc_period "at sign-off" readback "smar_func_slow_1p08V_125C.sdc"
expect spef_net "drives loads without parasitics" readback "smar_func_fast_1p32V_m40C.sdc"

# A chain order with two flip-flops swapped
"$python" - "$handoff/smar_scan_chains.csv" "$work/swapped.csv" << 'EOF'
import csv, sys
rows = list(csv.reader(open(sys.argv[1])))
first, second = [index for index, row in enumerate(rows) if row[0] == "5"][:2]
rows[first][6], rows[second][6] = rows[second][6], rows[first][6]
csv.writer(open(sys.argv[2], "w", newline=""), lineterminator="\n").writerows(rows)
EOF
expect chains_swapped "differ at bit" \
  "$python" scripts/handoff_chains_check.py --handoff "$work/swapped.csv" --netlist "$handoff/smar.v" \
  --chains "$eco/scan_chains.txt"

# An interface document that gives the vector memories other status bits
mkdir -p "$work/root/doc"
cp -r rtl "$work/root/"
sed 's/in bits 9 to 11/in bits 9 to 10/' doc/interface.rst > "$work/root/doc/interface.rst"
expect tap_interface "interface disagrees" \
  "$python" scripts/handoff_tap.py --root "$work/root" --netlist "$handoff/smar.v" --out "$work/tap.txt"

# A manifest over a GDS that sign-off did not read
mkdir -p "$work/manifest"
cp "$handoff/smar_tap.txt" "$work/manifest/"
echo "not the layout" > "$work/manifest/smar.gds"
expect manifest_gds "is not the GDS" \
  "$python" scripts/handoff_manifest.py --handoff "$work/manifest" --source "$handoff/work/source.json" --seconds 0

echo "handoff_bad_inputs: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
