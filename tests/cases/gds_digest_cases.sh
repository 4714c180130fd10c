#!/bin/sh
# GDS digest on damaged files

# Usage: tests/cases/gds_digest_cases.sh GDS
# The digest must pass on a copy of GDS with new date stamps, and fail on a
# copy with one coordinate changed and on a copy cut short.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
gds=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Copy with other dates, one with a changed byte in the last XY record, one cut short
python3 - "$gds" "$work" <<'PY'
import sys
from pathlib import Path

data = bytearray(Path(sys.argv[1]).read_bytes())
work = Path(sys.argv[2])
dated = bytearray(data)
header = int.from_bytes(data[0:2], "big")
dated[header + 4:header + 28] = bytes(range(24))
(work / "dated.gds").write_bytes(dated)
position = 0
last_xy = None
while position < len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    if data[position + 2] == 0x10:
        last_xy = position
    if length == 0:
        break
    position += length
moved = bytearray(data)
moved[last_xy + 7] ^= 0x01
(work / "moved.gds").write_bytes(moved)
(work / "short.gds").write_bytes(data[: len(data) // 2])
PY

echo "gds_digest_cases: new date stamps"
python3 "$root/scripts/gds_digest.py" "$gds" "$work/dated.gds" || failed=1
for case in moved short; do
  echo "gds_digest_cases: $case"
  if python3 "$root/scripts/gds_digest.py" "$gds" "$work/$case.gds"; then
    echo "gds_digest_cases: the $case copy passed"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "gds_digest_cases: FAIL"
  exit 1
fi
echo "gds_digest_cases: PASS"
