#!/usr/bin/env python3
# Chain order check against the scan shift simulation

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

COLUMNS = ["chain", "scan_in", "scan_out", "element", "bit", "kind", "instance", "cell", "clock"]
CELLS = {"flop": "sg13g2_sdfrbpq_1", "latch": "sg13g2_dllrq_1"}


class ChainError(Exception):
    pass


def read_handoff(path, instances):
    """Return the chains of the hand-off file, each a list of rows, checked against the netlist."""
    chains = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise ChainError(f"{path}: header {header}, expected {COLUMNS}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                raise ChainError(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            try:
                chain, element = int(row["chain"]), int(row["element"])
            except ValueError:
                raise ChainError(f"{path}:{number}: chain or element is not a number")
            members = chains.setdefault(chain, [])
            if element != len(members):
                raise ChainError(f"{path}:{number}: element {element} out of order")
            if (row["scan_in"], row["scan_out"]) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                raise ChainError(f"{path}:{number}: ports {row['scan_in']} {row['scan_out']} for chain {chain}")
            if row["kind"] not in CELLS or row["cell"] != CELLS[row["kind"]]:
                raise ChainError(f"{path}:{number}: {row['kind']} of cell {row['cell']}")
            if instances.get(row["instance"]) != row["cell"]:
                raise ChainError(f"{path}:{number}: {row['instance']} is no {row['cell']} of the netlist")
            bits = sum(1 for member in members if member["kind"] == "flop")
            expected = str(bits) if row["kind"] == "flop" else ""
            if row["bit"] != expected:
                raise ChainError(f"{path}:{number}: bit '{row['bit']}', expected '{expected}'")
            members.append(row)
    if sorted(chains) != list(range(scan_shift.CHAIN_COUNT)):
        raise ChainError(f"{path}: chains {sorted(chains)}, expected 0 to {scan_shift.CHAIN_COUNT - 1}")
    return [chains[chain] for chain in range(scan_shift.CHAIN_COUNT)]


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off chain order with the scan shift simulation's.")
    parser.add_argument("--handoff", required=True, help="hand-off chain file")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--chains", required=True, help="chain file that scan_shift.py reads beside the flow's netlist")
    parser.add_argument("--spares", help="spare cell table, whose flip-flops stand in no chain")
    arguments = parser.parse_args()
    print(f"handoff_chains_check: {arguments.handoff} against {arguments.chains}")
    try:
        instances = scan_shift.read_netlist(Path(arguments.netlist))
        handoff = read_handoff(Path(arguments.handoff), instances)
        spares = scan_shift.read_spare_table(arguments.spares)
        simulated = scan_shift.read_chains(Path(arguments.chains), instances, spares)
        latches = sum(1 for cell in instances.values() if cell == CELLS["latch"])
        listed = sum(1 for members in handoff for row in members if row["kind"] == "latch")
        if listed != latches:
            raise ChainError(f"{listed} lockup latches in the chains, {latches} in the netlist")
        for chain, (members, order) in enumerate(zip(handoff, simulated)):
            flops = [(row["instance"], row["clock"]) for row in members if row["kind"] == "flop"]
            if flops != order:
                first = next((index for index, pair in enumerate(zip(flops, order)) if pair[0] != pair[1]),
                             min(len(flops), len(order)))
                raise ChainError(f"chain {chain}: hand-off and simulation differ at bit {first} "
                                 f"({len(flops)} and {len(order)} flip-flops)")
            print(f"handoff_chains_check: chain {chain}: {len(flops)} flip-flops, "
                  f"{len(members) - len(flops)} lockup latches, same order as the simulation's")
    except (ChainError, scan_shift.CheckError, OSError) as error:
        print(f"handoff_chains_check: FAIL {error}")
        return 1
    print("handoff_chains_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
