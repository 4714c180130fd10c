#!/usr/bin/env python3
# Timing model supplies and corner check

import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


class ModelError(Exception):
    pass


def supplies(path, note):
    """Turn the supply ports that write_timing_model gives as inputs into pg_pin groups."""
    text = path.read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)\s*;", text)
    if not voltage:
        raise ModelError(f"{path}: no nom_voltage")
    for name, kind in SUPPLIES.items():
        pin = re.compile(rf'\n(\s*)pin\("{name}"\) \{{\n\s*direction : input;\n\s*capacitance : [\d.]+;\n\s*\}}')
        if len(pin.findall(text)) != 1:
            raise ModelError(f"{path}: expected one plain input pin {name}")
        text = pin.sub(lambda match: f'\n{match.group(1)}pg_pin("{name}") {{\n{match.group(1)}  pg_type : {kind};\n'
                       f'{match.group(1)}  voltage_name : "{name}";\n{match.group(1)}}}', text)
    maps = f"  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);\n"
    text, count = re.subn(r"(\n\s*nom_voltage\s*:[^\n]*\n)", lambda match: match.group(1) + maps, text, count=1)
    text, comments = re.subn(r'comment\s*:\s*"";', f'comment : "{note}";', text, count=1)
    if count != 1 or comments != 1:
        raise ModelError(f"{path}: no place for the voltage map or the comment")
    path.write_text(text)


def derate_liberty(source, target, factor, suffix):
    """Scale the cell_rise and cell_fall tables of a library, the cell delays that a derate multiplies,
    and give the library a name of its own."""
    text, names = re.subn(r"^(\s*library\s*\(\s*\"?)([\w.]+)", lambda match: match.group(1) + match.group(2) + suffix,
                          source.read_text(), count=1, flags=re.M)
    if names != 1:
        raise ModelError(f"{source}: no library name")
    count = 0

    def scale_values(match):
        nonlocal count
        count += 1
        values = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                        lambda number: f"{float(number.group(0)) * factor:.6g}", match.group(2))
        return match.group(1) + values + match.group(3)

    text = re.sub(r"(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{[^{}]*?\bvalues\s*\()([^)]*)(\))", scale_values, text)
    tables = len(re.findall(r"\bcell_(?:rise|fall)\s*\(", text))
    if count == 0 or count != tables:
        raise ModelError(f"{source}: scaled {count} of {tables} cell delay tables")
    if re.search(r"\b(?:intrinsic_rise|intrinsic_fall|rise_propagation|fall_propagation)\b", text):
        raise ModelError(f"{source}: has delays outside cell_rise and cell_fall tables")
    target.write_text(text)
    return count


def derate_spef(source, target, factor):
    """Scale every resistance of a SPEF file through its resistance unit."""
    count = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = re.match(r"\*R_UNIT\s+([\d.eE+-]+)\s+(\w+)\s*$", line)
            if match:
                line = f"*R_UNIT {float(match.group(1)) * factor:.6g} {match.group(2)}\n"
                count += 1
            writer.write(line)
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
        for line in reader:
            writer.write(line)
    if count != 1:
        raise ModelError(f"{source}: found {count} resistance units in the header")


def mend_bounds(path, bounds):
    """Set the setup arcs of inputs bounded by set_max_delay -ignore_clock_latency to the whole path."""
    text = path.read_text()
    lines = [line.split() for line in bounds.read_text().splitlines() if line.strip()]
    for port, clock, transition, edge, value in lines:
        if transition not in ("^", "v") or edge not in ("rise", "fall"):
            raise ModelError(f"{bounds}: unread line for {port}")
        kind = "setup_rising" if transition == "^" else "setup_falling"
        pin = re.search(rf'\n([ ]*)pin\("{re.escape(port)}"\) \{{\n(.*?)\n\1\}}', text, re.S)
        if not pin:
            raise ModelError(f"{path}: no pin {port}")
        body = pin.group(2)
        for match in re.finditer(r"([ ]*)timing\(\) \{\n(.*?)\n\1\}", body, re.S):
            arc = match.group(2)
            if f'related_pin : "{clock}";' in arc and f"timing_type : {kind};" in arc:
                break
        else:
            raise ModelError(f"{path}: pin {port} has no {kind} arc to {clock}")
        table = re.compile(rf'({edge}_constraint\(scalar\) \{{\s*values\(")([-\d.]+)("\);)')
        mended, count = table.subn(lambda found: found.group(1) + f"{float(value):.5f}" + found.group(3), arc)
        if count != 1:
            raise ModelError(f"{path}: pin {port} has {count} {edge}_constraint tables in its {kind} arc to {clock}")
        body = body[:match.start(2)] + mended + body[match.end(2):]
        text = text[:pin.start(2)] + body + text[pin.end(2):]
    path.write_text(text)
    return len(lines)


def timing_tables(path, pin, timing, found):
    """Add the largest value of each table of one timing group. Clock tree
    latencies have no related pin."""
    related = re.search(r'related_pin : "([^"]+)"', timing)
    kind = re.search(r"timing_type : (\w+);", timing)
    if not kind or (not related and not kind.group(1).endswith("clock_tree_path")):
        raise ModelError(f"{path}: pin {pin} has a timing group without related pin or type")
    tables = re.findall(r"(\w+)\((?:\w+)\) \{.*?values\(([^)]*)\)", timing, re.S)
    if not tables:
        raise ModelError(f"{path}: pin {pin} has a timing group without tables")
    for table, values in tables:
        numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", values)]
        found[(pin, related.group(1) if related else "", kind.group(1), table)] = max(numbers)


def arcs(path):
    """Return {(pin, related pin, timing type, table): largest value} of a model."""
    text = path.read_text()
    if len(re.findall(r'^\s*cell\s*\("smar"\)', text, re.M)) != 1:
        raise ModelError(f"{path}: no cell smar")
    found = {}
    for pin, body in re.findall(r'\n    pin\("([^"]+)"\) \{\n(.*?)\n    \}', text, re.S):
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            timing_tables(path, pin, timing, found)
    for bus, body in re.findall(r'\n    bus\("([^"]+)"\) \{\n(.*?)\n    \}', text, re.S):
        for pin, pin_body in re.findall(r'\n      pin\("([^"]+)"\) \{\n(.*?)\n      \}', body, re.S):
            for timing in re.findall(r"timing\(\) \{(.*?)\n        \}", pin_body, re.S):
                timing_tables(path, pin, timing, found)
    return found


def compare(slow_path, fast_path):
    """Check that both corners have the same arcs, and that every delay is shorter at the fast one."""
    slow, fast = arcs(slow_path), arcs(fast_path)
    if not slow:
        raise ModelError(f"{slow_path}: no timing arcs")
    if set(slow) != set(fast):
        only = sorted(set(slow) ^ set(fast))
        raise ModelError(f"{len(only)} arcs are in one corner only, such as {only[0]}")
    delays = [key for key in slow if key[3] in ("cell_rise", "cell_fall")]
    longer = [key for key in delays if fast[key] >= slow[key]]
    if longer:
        key = longer[0]
        raise ModelError(f"{len(longer)} delays are no shorter at the fast corner, such as {key[1]} to {key[0]} "
                         f"({fast[key]:.4f} against {slow[key]:.4f} ns)")
    ratio = max(fast[key] / slow[key] for key in delays) if delays else 0.0
    return len(slow), len(delays), ratio


def main():
    parser = argparse.ArgumentParser(description="Mend the models' supply pins, or compare a mode's two corners.")
    commands = parser.add_subparsers(dest="command", required=True)
    mend = commands.add_parser("supplies")
    mend.add_argument("--note", required=True, help="text for the library's comment")
    mend.add_argument("model", type=Path)
    derate = commands.add_parser("derate", help="scale cell delays of a library, or resistances of a SPEF file")
    derate.add_argument("--factor", type=float, required=True)
    derate.add_argument("--suffix", required=True, help="added to each library's name")
    derate.add_argument("--liberty", nargs=2, type=Path, action="append", default=[], metavar=("SOURCE", "TARGET"))
    derate.add_argument("--spef", nargs=2, type=Path, action="append", default=[], metavar=("SOURCE", "TARGET"))
    bounds = commands.add_parser("bounds", help="mend the setup arcs of inputs that a bound with no clock latency holds")
    bounds.add_argument("--bounds", required=True, type=Path, help="port, clock, clock edge, input edge, value in ns")
    bounds.add_argument("model", type=Path)
    check = commands.add_parser("compare")
    check.add_argument("--slow", type=Path, required=True)
    check.add_argument("--fast", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "derate":
            for source, target in arguments.liberty:
                tables = derate_liberty(source, target, arguments.factor, arguments.suffix)
                print(f"handoff_liberty: {target.name}: {tables} cell delay tables times {arguments.factor}")
            for source, target in arguments.spef:
                derate_spef(source, target, arguments.factor)
                print(f"handoff_liberty: {target.name}: resistances times {arguments.factor}")
        elif arguments.command == "bounds":
            count = mend_bounds(arguments.model, arguments.bounds)
            print(f"handoff_liberty: {arguments.model.name}: {count} setup tables of bounded inputs hold the whole path")
        elif arguments.command == "supplies":
            supplies(arguments.model, arguments.note)
            print(f"handoff_liberty: {arguments.model.name}: VDD and VSS written as supply pins")
        else:
            count, delays, ratio = compare(arguments.slow, arguments.fast)
            print(f"handoff_liberty: {arguments.slow.name} and {arguments.fast.name}: {count} tables, "
                  f"{delays} delays, every one shorter at the fast corner (at most {ratio:.2f} of the slow)")
    except (ModelError, OSError) as error:
        print(f"handoff_liberty: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
