#!/usr/bin/env python3
# Broken scan inputs

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FINAL_NETLIST = ROOT / "build/flow/results/ihp-sg13g2/smar/eco/6_final.v"


def statement(text, name):
    """Return the match of one cell instance statement."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        identifier = re.escape(name) + r"\b"
    else:
        identifier = re.escape("\\" + name) + r"\s"
    match = re.search(r"^\s*\w+\s+" + identifier + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"scan_shift_cases: no instance {name}")
    return match


def chain_entries(chain_file):
    entries = []
    for line in chain_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            chain, position, name, clock = line.split()
            entries.append((int(chain), int(position), name.replace("\\", ""), clock))
    return entries


def swap_case(netlist, chain_file, work, chain, position):
    """Swap the scan inputs of two neighbours in one chain."""
    entries = {(entry[0], entry[1]): entry[2] for entry in chain_entries(chain_file)}
    first, second = entries[(chain, position)], entries[(chain, position + 1)]
    text = netlist.read_text()
    nets = []
    for name in (first, second):
        nets.append(re.search(r"\.SCD\(([^()]*)\)", statement(text, name).group(0)).group(1))
    for name, net in ((first, nets[1]), (second, nets[0])):
        match = statement(text, name)
        edited = re.sub(r"\.SCD\([^()]*\)", lambda found: f".SCD({net})", match.group(0))
        text = text[:match.start()] + edited + text[match.end():]
    (work / "netlist.v").write_text(text)
    (work / "scan_chains.txt").write_text(chain_file.read_text())
    print(f"scan_shift_cases: swapped the scan inputs of chain {chain} positions {position} and {position + 1} "
          f"({first}, {second})")


def length_case(netlist, chain_file, work, chain):
    """Move the last flip-flop of one chain to the end of the next in the chain file."""
    lines = chain_file.read_text().splitlines()
    entries = [index for index, line in enumerate(lines) if line.strip() and not line.startswith("#")]
    last = max(index for index in entries if int(lines[index].split()[0]) == chain)
    following = [index for index in entries if int(lines[index].split()[0]) == chain + 1]
    name, clock = lines[last].split()[2:]
    moved = f"{chain + 1} {len(following)} {name} {clock}"
    print(f"scan_shift_cases: chain file with '{lines[last]}' moved to '{moved}'")
    lines.insert(following[-1] + 1, moved)
    del lines[last]
    (work / "scan_chains.txt").write_text("\n".join(lines) + "\n")
    (work / "netlist.v").write_text(netlist.read_text())


def unlisted_case(netlist, chain_file, work, chain):
    """Drop the last flip-flop of one chain from the chain file."""
    lines = chain_file.read_text().splitlines()
    last = max(index for index, line in enumerate(lines)
               if line.strip() and not line.startswith("#") and int(line.split()[0]) == chain)
    print(f"scan_shift_cases: chain file without '{lines[last]}'")
    del lines[last]
    (work / "scan_chains.txt").write_text("\n".join(lines) + "\n")
    (work / "netlist.v").write_text(netlist.read_text())


def main():
    parser = argparse.ArgumentParser(description="Run scan_shift on broken copies of a netlist and its chain file.")
    parser.add_argument("--case", choices=["swap", "length", "unlisted", "all"], default="all")
    parser.add_argument("--netlist", default=os.environ.get("SMAR_NETLIST", str(FINAL_NETLIST)))
    parser.add_argument("--chains", default=os.environ.get("SMAR_CHAINS"))
    arguments = parser.parse_args()
    netlist = Path(arguments.netlist).resolve()
    chain_file = Path(arguments.chains).resolve() if arguments.chains else netlist.parent / "scan_chains.txt"

    passed = []
    for case in (["swap", "length", "unlisted"] if arguments.case == "all" else [arguments.case]):
        # Write the broken copy
        work = ROOT / "build/sim/cases" / f"scan_shift_{case}"
        work.mkdir(parents=True, exist_ok=True)
        if case == "swap":
            swap_case(netlist, chain_file, work, chain=2, position=500)
        elif case == "length":
            length_case(netlist, chain_file, work, chain=3)
        else:
            unlisted_case(netlist, chain_file, work, chain=3)

        # Run the check, which must fail
        environment = dict(os.environ, SMAR_NETLIST=str(work / "netlist.v"),
                           SMAR_CHAINS=str(work / "scan_chains.txt"), SMAR_SIM_DIR=str(work / "run"))
        result = subprocess.run([sys.executable, str(ROOT / "scripts/scan_shift.py")], env=environment)
        if result.returncode == 0:
            print(f"scan_shift_cases: {case}: the check passed a broken input")
            passed.append(case)
        else:
            print(f"scan_shift_cases: {case}: the check failed, as it must")
    return 1 if passed else 0


if __name__ == "__main__":
    sys.exit(main())
