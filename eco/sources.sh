#!/bin/sh
# Patched sources of release 1.1

# Usage: eco/sources.sh DIR
#
# Copies the 1.0 RTL, model, bench and design.json to DIR, applies the
# patches of eco/ in order, and points the copy's design.json at the
# copied files, because the sign-off command reads its paths from the
# project's root.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
dir=$1

# Copy the 1.0 sources
rm -rf "$dir"
mkdir -p "$dir"
cp -r "$root/rtl" "$root/model" "$root/tb" "$root/design.json" "$dir/"

# Apply the patches
for patch in rtl bench; do
  echo "sources: applying eco/$patch.patch"
  (cd "$dir" && patch -s -p1 --no-backup-if-mismatch < "$root/eco/$patch.patch")
done

# Point design.json at the copy
prefix=$(realpath -s --relative-to="$root" "$dir")
python3 - "$dir/design.json" "$prefix" <<'PY'
import json
import sys

path, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
bench["inc"] = [f"{prefix}/{name}" for name in bench["inc"]]
design["model"] = f"{prefix}/{design['model']}"
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
print(f"sources: {len(design['files'])} RTL and {len(bench['files'])} bench files under {prefix}")
PY
