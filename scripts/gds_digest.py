#!/usr/bin/env python3
# GDS digest without date stamps

import argparse
import hashlib
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
DATE_RECORD_LENGTH = 28


def digest(path):
    """Return the MD5 of every record of a GDS file, with the dates of the library and its cells left out."""
    data = Path(path).read_bytes()
    md5 = hashlib.md5()
    position = 0
    records = 0
    dated = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        record = data[position:position + length]

        # Leave out the modification and access dates, which change with every write
        if kind in (BGNLIB, BGNSTR):
            if length != DATE_RECORD_LENGTH:
                raise ValueError(f"{path}: date record of length {length} at byte {position}")
            md5.update(record[:4])
            dated += 1
        else:
            md5.update(record)
        records += 1
        position += length
        if kind == 0x04:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return md5.hexdigest(), records, dated


def main():
    parser = argparse.ArgumentParser(description="Digest GDS files without their date stamps, and compare them.")
    parser.add_argument("gds", nargs="+", help="GDS files; with two or more, all must have the same digest")
    parser.add_argument("--expect", help="digest that every file must have")
    arguments = parser.parse_args()
    digests = set()
    try:
        for path in arguments.gds:
            value, records, dated = digest(path)
            digests.add(value)
            print(f"gds_digest: {path}: {value}, {records} records, {dated} date stamps left out")
    except (OSError, ValueError) as error:
        print(f"gds_digest: FAIL {error}")
        return 1
    if arguments.expect:
        digests.add(arguments.expect)
    if len(digests) != 1:
        print(f"gds_digest: FAIL the files differ: {', '.join(sorted(digests))}")
        return 1
    print("gds_digest: PASS the same apart from date stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
