#!/usr/bin/env python3
# Control register without reset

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
    match = re.search(r"^\s*(\w+)\s+" + identifier + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"four_state_lost_reset: no instance {name}")
    return match


def driver(text, net):
    """Return the name and cell of the instance that drives a net."""
    escaped = re.escape(net) + (r"\s*\)" if not net.startswith("\\") else r"\s\)")
    pattern = r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(((?:(?!\);).)*?)\.(Q|X|Y)\(" + escaped
    match = re.search(pattern, text, re.M | re.S)
    if match:
        return match.group(2).lstrip("\\"), match.group(1)
    sys.exit(f"four_state_lost_reset: no driver for {net}")


def main():
    parser = argparse.ArgumentParser(
        description="Run four_state on a netlist in which a control output's register has lost its reset.")
    parser.add_argument("--output", default="cur_ready")
    parser.add_argument("--instances", help="a pattern of flip-flops to use instead of the output's own")
    parser.add_argument("--netlist", default=os.environ.get("SMAR_NETLIST", str(FINAL_NETLIST)))
    parser.add_argument("--work", default=str(ROOT / "build/sim/cases/four_state_lost_reset"))
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()

    # Follow the output back through buffers to its flip-flop
    net = arguments.output
    name, cell = driver(text, net)
    while re.match(r"sg13g2_(buf|dlygate)", cell):
        net = re.search(r"\.A\((\S+(?: )?)\)", statement(text, name).group(0)).group(1).strip()
        name, cell = driver(text, net if not net.startswith("\\") else net + " ")
    if not re.match(r"sg13g2_\w*df", cell):
        sys.exit(f"four_state_lost_reset: {arguments.output} comes from {name} ({cell}), not a flip-flop")
    print(f"four_state_lost_reset: {arguments.output} comes from {name}")
    names = [name]
    if arguments.instances:
        names = [found.lstrip("\\") for found in re.findall(r"^\s*sg13g2_\w*df\w*\s+(\\\S+|\w+)", text, re.M)
                 if re.match(arguments.instances, found.lstrip("\\"))]

    # Tie their reset pins high
    for name in names:
        match = statement(text, name)
        edited, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", match.group(0))
        if count != 1:
            sys.exit(f"four_state_lost_reset: {name} has no reset pin")
        text = text[:match.start()] + edited + text[match.end():]
        print(f"four_state_lost_reset: reset of {name} tied high")
    if not names:
        sys.exit("four_state_lost_reset: no flip-flop matches")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.v"
    netlist.write_text(text)

    # Run the check, which must fail
    environment = dict(os.environ, SMAR_NETLIST=str(netlist), SMAR_SIM_DIR=str(work / "run"))
    result = subprocess.run([sys.executable, str(ROOT / "scripts/four_state.py")], env=environment)
    if result.returncode == 0:
        print("four_state_lost_reset: the check passed a netlist with a lost reset")
        return 1
    print("four_state_lost_reset: the check failed, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
