#!/usr/bin/env python3
# Hand-off inputs check

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing or empty: {path}")
    return path


def recorded(report, path, suffix):
    """Return the key under which the sign-off run recorded this file's content, or fail."""
    digest = sha256(path)
    keys = [key for key, value in report.get("inputs", {}).items() if value == digest and key.endswith(suffix)]
    if not keys:
        raise InputError(f"{path} (sha256 {digest[:12]}) is not a file that the sign-off run read")
    return keys[0], digest


def commit():
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"git failed: {error}")
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description="Check that the ECO's layout and the sign-off run belong together.")
    parser.add_argument("--eco", required=True, help="results folder of the ECO")
    parser.add_argument("--signoff", required=True, help="out folder of the sign-off run")
    parser.add_argument("--verdicts", default="PASS", help="sign-off verdicts accepted, separated by spaces")
    parser.add_argument("--record", required=True, help="JSON file to write the source of the hand-off to")
    arguments = parser.parse_args()
    eco = Path(arguments.eco)
    signoff = Path(arguments.signoff)
    accepted = arguments.verdicts.split()
    print(f"handoff_inputs: layout {eco}")
    print(f"handoff_inputs: sign-off run {signoff}")

    try:
        # Check the layout's files
        gds = need(eco / "6_final.gds")
        odb = need(eco / "6_final.odb")
        need(eco / "scan_chains.txt")

        # Check the sign-off run's files
        report_path = need(signoff / "report.json")
        try:
            report = json.loads(report_path.read_text())
        except json.JSONDecodeError as error:
            raise InputError(f"{report_path}: {error}")
        for name in ("verdict", "release", "inputs", "version"):
            if name not in report:
                raise InputError(f"{report_path}: no '{name}'")
        netlists = [need(signoff / "layout" / name) for name in ("final.v", "final.pg.v")]
        spefs = [need(signoff / "parasitics" / f"{corner}.spef") for corner in CORNERS]

        # Check the run judged this layout
        gds_key, gds_digest = recorded(report, gds, "6_final.gds")
        odb_key, odb_digest = recorded(report, odb, "6_final.odb")
        print(f"handoff_inputs: the sign-off run read this GDS ({gds_key}) and database ({odb_key})")

        # Check the parasitics and netlists are not older than the GDS
        for path in spefs + netlists:
            if path.stat().st_mtime < gds.stat().st_mtime:
                raise InputError(f"{path} is older than {gds}")
        print(f"handoff_inputs: {len(spefs)} SPEF files and {len(netlists)} netlists, none older than the GDS")

        # Check the verdict
        verdict = report["verdict"]
        if verdict not in accepted:
            raise InputError(f"the sign-off run's verdict is {verdict}, and only {' '.join(accepted)} is accepted")
        if verdict != "PASS":
            print(f"handoff_inputs: WARNING the sign-off run's verdict is {verdict}, not PASS; "
                  "the manifest says so")
        source = {
            "layout": str(eco.resolve()), "gds_sha256": gds_digest, "odb_sha256": odb_digest,
            "signoff": str(signoff.resolve()), "signoff_name": report.get("name"),
            "signoff_version": report["version"], "verdict": verdict, "release": report["release"],
            "failed": sorted(name for name, check in report.get("checks", {}).items() if check.get("status") == "fail"),
            "open": sorted(name for name, check in report.get("checks", {}).items() if check.get("status") == "open"),
            "commit": commit(),
        }
    except InputError as error:
        print(f"handoff_inputs: FAIL {error}")
        return 1
    Path(arguments.record).write_text(json.dumps(source, indent=1) + "\n")
    print(f"handoff_inputs: verdict {verdict}, release {report['release']}, commit {source['commit']}")
    print("handoff_inputs: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
