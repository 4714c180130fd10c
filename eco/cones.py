#!/usr/bin/env python3
# Functional ECO netlist cones

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def fail(text):
    print(f"cones: FAIL {text}", flush=True)
    sys.exit(1)


def note(text):
    print(f"cones: {text}", flush=True)


# Liberty


class Library:
    """Pin directions of every cell, and which cells hold state."""

    def __init__(self, paths):
        self.pins = {}
        self.state = set()
        self.macros = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        depth = 0
        cell = None
        group = None
        for line in open(path, errors="replace"):
            text = line.split("/*")[0]
            match = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
            if match:
                kind, name = match.groups()
                if depth == 1 and kind == "cell":
                    cell = name
                    self.pins[cell] = {}
                elif cell and depth == 2 and kind in ("pin", "bus"):
                    group = name
                elif cell and depth == 2 and kind in ("ff", "latch", "statetable", "memory"):
                    self.state.add(cell)
                    if kind == "memory":
                        self.macros.add(cell)
            elif cell and depth == 2 and re.match(r"\s*clock_gating_integrated_cell\s*:", text):
                self.state.add(cell)
            direction = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", text)
            if direction and cell and group and depth == 3:
                self.pins[cell][group] = direction.group(1)
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                group = None
            if depth <= 1:
                cell = None

    def direction(self, cell, pin):
        if cell not in self.pins:
            fail(f"cell {cell} is in no Liberty file given")
        if pin not in self.pins[cell]:
            fail(f"{cell} has no pin {pin} in Liberty")
        return self.pins[cell][pin]


# Structural Verilog, as Yosys writes it

TOKEN = re.compile(r"\\(\S+)(\s*\[\d+\])?|([A-Za-z_][\w$]*)(\[\d+\])?|(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)|([{},])")


class Netlist:
    """One flat module: ports, wires and cell instances, one net a bit."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule")):
                continue
            declaration = re.match(r"(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$", statement)
            if declaration:
                kind, _, high, low, name = declaration.groups()
                name = name.lstrip("\\")
                bits = [name] if high is None else [f"{name}[{i}]" for i in self.range(int(high), int(low))]
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                if kind == "input":
                    self.inputs += bits
                elif kind == "output":
                    self.outputs += bits
                elif kind == "inout":
                    fail(f"{path}: inout port {name}")
                continue
            if statement.startswith("assign"):
                fail(f"{path}: assign statements are not handled: {statement[:80]}")
            instance = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                fail(f"{path}: unparsed statement: {statement[:80]}")
            master, name, body = instance.groups()
            master = master.lstrip("\\")
            name = name.lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(((?:[^()]|\\\S+)*)\)", body):
                pins[pin] = self.bits(value)
            if name in self.cells:
                fail(f"{path}: two cells named {name}")
            self.cells[name] = (master, pins)

    @staticmethod
    def range(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def bits(self, value):
        """The nets of a connection, most significant first."""
        nets = []
        for match in TOKEN.finditer(value):
            escaped, escaped_index, simple, simple_index, size, base, digits, mark = match.groups()
            if mark:
                continue
            if size:
                width = int(size)
                number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
                nets += [f"1'b{(number >> i) & 1}" for i in reversed(range(width))]
                continue
            name = escaped if escaped else simple
            index = (escaped_index or simple_index or "").replace(" ", "")
            if not index and name in self.widths:
                nets += [f"{name}[{i}]" for i in self.range(*self.widths[name])]
            else:
                nets.append(name + index)
        return nets


ANONYMOUS = re.compile(r"_\d+_$")


def register_key(name, outputs):
    """A register's RTL name: the instance name without Yosys's type suffix,
    or for an element that memory_map left unnamed, its output net."""
    key = name.split("$")[0]
    if not ANONYMOUS.match(key):
        return key
    named = [net for nets in outputs for net in nets if not ANONYMOUS.match(net) and not net.startswith("1'b")]
    if len(named) != 1:
        fail(f"state element {name} has no name and no single named output")
    return named[0]


class Design:
    """A netlist with its drivers, state elements, leaves and compare points."""

    def __init__(self, path, library):
        self.path = path
        self.netlist = Netlist(path)
        self.library = library
        self.driver = {}
        self.state = {}
        self.key = {}
        for net in self.netlist.inputs:
            self.driver[net] = ("port", net)
        for name, (master, pins) in self.netlist.cells.items():
            if master not in library.pins:
                fail(f"{path}: unmapped cell {name} ({master})")
            if master in library.state:
                outputs = [nets for pin, nets in pins.items() if library.direction(master, pin) == "output"]
                key = register_key(name, outputs)
                if key in self.state:
                    fail(f"{path}: two state elements named {key}")
                self.state[key] = name
                self.key[name] = key
            for pin, nets in pins.items():
                if library.direction(master, pin) != "output":
                    continue
                for bit, net in zip(self.pin_bits(pin, nets), nets):
                    if net.startswith("1'b"):
                        continue
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, bit)

    @staticmethod
    def pin_bits(pin, nets):
        if len(nets) == 1:
            return [pin]
        return [f"{pin}[{i}]" for i in reversed(range(len(nets)))]

    def leaf(self, net):
        """The leaf a net starts from, or None where a gate drives it."""
        if net.startswith("1'b"):
            return ("const", net)
        source = self.driver.get(net)
        if source is None:
            fail(f"{self.path}: net {net} has no driver")
        if source[0] == "port":
            return ("port", net)
        name = source[1]
        master = self.netlist.cells[name][0]
        if master in self.library.state:
            return ("q", self.key[name], source[2])
        return None

    def compare_points(self):
        """Every state element's input pins, and every output port."""
        points = {}
        for key, name in self.state.items():
            master, pins = self.netlist.cells[name]
            for pin, nets in pins.items():
                if self.library.direction(master, pin) != "input":
                    continue
                for bit, net in zip(self.pin_bits(pin, nets), nets):
                    points[("d", key, bit)] = net
        for net in self.netlist.outputs:
            points[("port", net)] = net
        return points

    def cone(self, nets):
        """The gates behind some nets, up to leaves, and the leaves met."""
        cells = set()
        leaves = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf:
                leaves.add(net)
                continue
            name = self.driver[net][1]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.netlist.cells[name]
            for pin, bits in pins.items():
                if self.library.direction(master, pin) == "input":
                    pending += bits
        return cells, leaves


# Proof of the changed registers


def proof_module(design, module, prefix, leaves, points):
    """A module of a netlist's gates, with the leaves as inputs and the
    compare points as outputs."""
    names = {}

    def wire(net):
        if net.startswith("1'b"):
            return net
        leaf = design.leaf(net)
        if leaf and leaf[0] != "const":
            return f"l{leaves[leaf]}"
        if net not in names:
            names[net] = f"{prefix}{len(names)}"
        return names[net]

    ports = [f"l{index}" for index in sorted(leaves.values())] + [f"p{index}" for index, _ in points]
    lines = [f"module {module}({', '.join(ports)});"]
    lines += [f"  input l{index};" for index in sorted(leaves.values())]
    lines += [f"  output p{index};" for index, _ in points]
    body = []
    cells, _ = design.cone([net for _, net in points])
    for name in sorted(cells):
        master, pins = design.netlist.cells[name]
        connections = ", ".join(f".{pin}({wire(bits[0])})" for pin, bits in sorted(pins.items()))
        body.append(f"  {master} {prefix}c{len(body)} ({connections});")
    for index, net in points:
        body.append(f"  assign p{index} = {wire(net)};")
    lines += [f"  wire {name};" for name in sorted(names.values())]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(cells)


def changed(arguments):
    start = time.time()
    library = Library(arguments.liberty)
    base = Design(arguments.base, library)
    patched = Design(arguments.patched, library)
    note(f"{arguments.base}: {len(base.netlist.cells)} cells, {len(base.state)} state elements")
    note(f"{arguments.patched}: {len(patched.netlist.cells)} cells, {len(patched.state)} state elements")

    # Match state elements by name
    added = sorted(set(patched.state) - set(base.state))
    removed = sorted(set(base.state) - set(patched.state))
    if removed:
        fail(f"{len(removed)} state elements of the base netlist are gone, such as {' '.join(removed[:5])}")
    expected = sorted(arguments.expect_new.split(","))
    if added != expected:
        fail(f"new state elements {added}, expected {expected}")
    note(f"new registers: {' '.join(added)}")
    for key in sorted(set(base.state) & set(patched.state)):
        base_master = base.netlist.cells[base.state[key]][0]
        patched_master = patched.netlist.cells[patched.state[key]][0]
        # An asynchronous set is mapped to a reset flip-flop between
        # inverters, so its Q pin holds the inverse. Sync types map alike.
        base_set = re.match(r"_DFFE?_[PN][PN]1", base.state[key].partition("$")[2])
        patched_set = re.match(r"_DFFE?_[PN][PN]1", patched.state[key].partition("$")[2])
        if base_master != patched_master or bool(base_set) != bool(patched_set):
            fail(f"{key} is {base.state[key]} ({base_master}) in the base and "
                 f"{patched.state[key]} ({patched_master}) in the patched netlist")

    # Give each leaf and compare point a number
    base_points = base.compare_points()
    patched_points = patched.compare_points()
    common = sorted(set(base_points) & set(patched_points))
    missing = sorted(set(base_points) - set(patched_points))
    if missing:
        fail(f"{len(missing)} compare points of the base are missing, such as {missing[:3]}")
    leaves = {}
    for design, points in ((base, base_points), (patched, patched_points)):
        for key in common:
            for net in design.cone([points[key]])[1]:
                leaf = design.leaf(net)
                if leaf[0] != "const":
                    leaves.setdefault(leaf, len(leaves))
    numbered = list(enumerate(common))
    note(f"{len(common)} compare points, {len(leaves)} leaves")

    # Write the two modules and prove each point
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    gold, gold_cells = proof_module(base, "gold", "g", leaves, [(i, base_points[k]) for i, k in numbered])
    gate, gate_cells = proof_module(patched, "gate", "n", leaves, [(i, patched_points[k]) for i, k in numbered])
    (work / "gold.v").write_text(gold)
    (work / "gate.v").write_text(gate)
    note(f"proof modules of {gold_cells} and {gate_cells} gates in {work}")
    script = [f"read_liberty -ignore_miss_func {arguments.liberty[0]}",
              f"read_verilog {work / 'gold.v'} {work / 'gate.v'}",
              "hierarchy -check",
              "flatten",
              "opt_clean",
              "equiv_make gold gate equiv",
              "hierarchy -top equiv",
              "equiv_simple",
              "equiv_status"]
    (work / "proof.ys").write_text("\n".join(script) + "\n")
    # The cones run back to the leaves (no -short), so a point that
    # equiv_simple leaves unproven has a counterexample
    log = work / "proof.log"
    try:
        status = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(work / "proof.ys")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the proof took over {arguments.timeout} s, see {log}")
    text = log.read_text() if log.exists() else ""
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s*Of those cells (\d+) are proven and (\d+) are unproven", text)
    if status != 0 or not summary:
        fail(f"the proof did not finish (yosys exit {status}), see {log}")
    found, proven, unproven = map(int, summary.groups())
    if found != len(common):
        fail(f"the proof holds {found} equivalence cells for {len(common)} compare points")
    different = set()
    for match in re.finditer(r"Unproven \$equiv \S+: \\?p(\d+)_gold \\?p(\d+)_gate", text):
        if match.group(1) != match.group(2):
            fail(f"unparsed proof line: {match.group(0)}")
        different.add(common[int(match.group(1))])
    if len(different) != unproven:
        fail(f"read {len(different)} unproven points of {unproven}, see {log}")
    note(f"{proven} compare points proved equal, {unproven} not")

    # A point that is not proved is taken as changed
    changes = {}
    for key in different:
        if key[0] == "port":
            fail(f"output port {key[1]} changed, and the ECO copies only register cones")
        _, name, pin = key
        if patched.netlist.cells[patched.state[name]][0] in library.macros:
            fail(f"macro input {name}/{pin} changed, and the ECO copies only register cones")
        if pin != "D":
            fail(f"{name}: its {pin} pin changed, and the ECO rewires only D")
        changes[name] = "changed"
    for name in added:
        changes[name] = "new"
    units = [name for name in changes if name.split(".")[0] in arguments.forbid.split(",")]
    if units:
        fail(f"the change reaches {' '.join(sorted(units))}")

    # Write the list
    with open(arguments.out, "w") as output:
        output.write("# register change\n")
        for name in sorted(changes):
            output.write(f"{name} {changes[name]}\n")
    groups = {}
    for name in changes:
        groups.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
    for group in sorted(groups):
        note(f"  {group}: {len(groups[group])} bits")
    note(f"{len(changes)} registers to patch, listed in {arguments.out} ({time.time() - start:.0f} s)")


# Cones for the layout


def cone(arguments):
    library = Library(arguments.liberty)
    base = Design(arguments.base, library)
    patched = Design(arguments.patched, library)
    changes = {}
    for line in open(arguments.changed):
        if line.startswith("#") or not line.strip():
            continue
        name, kind = line.split()
        changes[name] = kind

    # Name each register as the layout does: by the base netlist's instance
    def layout_name(key):
        return base.state[key] if key in base.state else patched.state[key]

    # Collect the cones of every D pin
    roots = {}
    for name in sorted(changes):
        if name not in patched.state:
            fail(f"{name} is not a register of {arguments.patched}")
        if (name in base.state) != (changes[name] == "changed"):
            fail(f"{name} is listed as {changes[name]}")
        master, pins = patched.netlist.cells[patched.state[name]]
        roots[name] = (master, pins["D"][0])
    cells, leaves = patched.cone([net for _, net in roots.values()])

    # Pass through the buffers, which the flow also removes before placement
    def through(net):
        while not net.startswith("1'b") and patched.leaf(net) is None:
            master, pins = patched.netlist.cells[patched.driver[net][1]]
            if not re.match(r"sg13g2_buf_\d+$", master):
                break
            net = pins["A"][0]
        return net

    gates = sorted(name for name in cells if not re.match(r"sg13g2_buf_\d+$", patched.netlist.cells[name][0]))
    used = {through(net) for _, net in roots.values()}
    for name in gates:
        master, pins = patched.netlist.cells[name]
        used |= {through(bits[0]) for pin, bits in pins.items() if library.direction(master, pin) == "input"}

    # Write the cone as Tcl lists
    lines = [f"# Cones of the changed registers, written by eco/cones.py from {arguments.patched}",
             "set cone_registers {"]
    for name in sorted(roots):
        master, net = roots[name]
        lines.append(f"  {{{{{layout_name(name)}}} {changes[name]} {master} {{{through(net)}}}}}")
    # Check each new register shares clock and reset with its neighbour
    lines += ["}", "set cone_neighbours {"]
    for pair in arguments.neighbours.split(","):
        name, neighbour = pair.split("=")
        if changes.get(name) != "new" or neighbour not in base.state or neighbour not in patched.state:
            fail(f"{neighbour} is no neighbour for {name}: both must be registers, {name} a new one")
        pins = patched.netlist.cells[patched.state[name]][1]
        other = patched.netlist.cells[patched.state[neighbour]][1]
        for pin in ("CLK", "RESET_B"):
            if pins[pin] != other[pin]:
                fail(f"{name} and {neighbour} have different {pin} nets in {arguments.patched}")
        lines.append(f"  {{{layout_name(name)}}} {{{layout_name(neighbour)}}}")
    if sorted(pair.split("=")[0] for pair in arguments.neighbours.split(",")) != \
            sorted(name for name, kind in changes.items() if kind == "new"):
        fail("give every new register exactly one neighbour")
    lines += ["}", "set cone_leaves {"]
    count = 0
    for net in sorted(used):
        leaf = patched.leaf(net)
        if leaf is None:
            continue
        if leaf[0] == "const":
            fail(f"a cone reads the constant {net}, and the ECO adds no tie cell for it")
        count += 1
        if leaf[0] == "port":
            lines.append(f"  {{{{{net}}} port {{{net}}} {{}}}}")
        else:
            _, key, pin = leaf
            kind = "new" if changes.get(key) == "new" else "state"
            lines.append(f"  {{{{{net}}} {kind} {{{layout_name(key)}}} {{{pin}}}}}")
    lines += ["}", "set cone_gates {"]
    for name in gates:
        master, pins = patched.netlist.cells[name]
        connections = " ".join(
            f"{pin} {{{through(bits[0]) if library.direction(master, pin) == 'input' else bits[0]}}}"
            for pin, bits in sorted(pins.items()))
        lines.append(f"  {{{{{name}}} {master} {{{connections}}}}}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    note(f"{len(roots)} registers, {len(gates)} gates ({len(cells) - len(gates)} buffers passed through), "
         f"{count} leaves, in {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="register cones of a functional ECO")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("changed", help="prove which registers changed between two netlists")
    check.add_argument("--base", required=True)
    check.add_argument("--patched", required=True)
    check.add_argument("--liberty", nargs="+", required=True)
    check.add_argument("--work", required=True)
    check.add_argument("--out", required=True)
    check.add_argument("--expect-new", required=True)
    check.add_argument("--forbid", required=True)
    check.add_argument("--timeout", type=int, default=3600)
    write = commands.add_parser("cone", help="write the cones of the changed registers as Tcl lists")
    write.add_argument("--base", required=True)
    write.add_argument("--patched", required=True)
    write.add_argument("--liberty", nargs="+", required=True)
    write.add_argument("--changed", required=True)
    write.add_argument("--neighbours", required=True)
    write.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"changed": changed, "cone": cone}[arguments.command](arguments)


if __name__ == "__main__":
    main()
