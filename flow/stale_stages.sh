#!/bin/sh
# Samarinda-MAR stage inputs

# Remove the first flow result whose inputs changed in content since it was
# built, so that make runs that stage and every later one again. Dates are
# not used, because a fresh checkout gives every file a new one.
set -e
results=$1
hashes=$2
mkdir -p "$hashes"

# Print the settings of flow/config.mk from one heading to the next, or from
# the top to the floorplan's heading for synthesis
settings() {
  awk -v first="$1" -v last="$2" '
    $0 == "# " first { on = 1 }
    $0 == "# " last { on = 0 }
    on { print }' flow/config.mk
}

stage() {
  name=$1
  result=$2
  section=$3
  shift 3
  sum=$( (echo "$section"; cat "$@") | sha1sum | cut -d' ' -f1)
  if [ -f "$results/$result" ] && [ "$(cat "$hashes/$name" 2>/dev/null)" != "$sum" ]; then
    echo "stale_stages: inputs of $name changed, removing $result"
    rm -f "$results/$result"
  fi
  echo "$sum" > "$hashes/$name"
}

# Check each stage against its own settings and hooks
stage synth 1_1_yosys_canonicalize.rtlil "$(settings 'Samarinda-MAR flow settings' Floorplan)" \
  design.json rtl/*.sv constraints/*.sdc
stage floorplan 2_1_floorplan.odb "$(settings Floorplan Placement)" \
  flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/tracks.tcl flow/fastroute.tcl
stage place 3_1_place_gp_skip_io.odb "$(settings Placement 'Clock tree')" \
  flow/tie_cells.tcl flow/detail_place.tcl flow/scan_stitch.tcl flow/layer_rc.tcl
stage cts 4_1_cts.odb "$(settings 'Clock tree' 'Routing and finishing')" \
  flow/clock_tree.tcl
stage grt 5_1_grt.odb "$(settings 'Routing and finishing' '')"

# Check the ECO against its script and the final layout that it starts from
if [ -f "$results/6_final.odb" ]; then
  stage eco ../eco/eco_rounds.status "" flow/eco.tcl flow/eco_rounds.sh "$results/6_final.odb"
fi
