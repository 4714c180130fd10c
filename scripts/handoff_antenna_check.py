# Abstract antenna figures against the database

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

import odb

# Half a unit of the sixth decimal that the abstract writes, in um2
TOLERANCE = 5.1e-7


class CheckError(Exception):
    pass


def read_abstract(path):
    """Return {pin: (direction, pin layer, {statement: [(value, layer)]})} of the abstract's signal pins."""
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", path.read_text(), re.M | re.S):
        if not re.search(r"USE SIGNAL ;", body):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body).group(1)
        layers = set(re.findall(r"^\s+LAYER (\S+) ;", body, re.M))
        statements = {}
        for keyword, value, layer in re.findall(r"^\s+(ANTENNA\w+) ([-\d.e]+)(?: LAYER (\S+))? ;", body, re.M):
            statements.setdefault(keyword, []).append((float(value), layer or None))
        statements["model"] = re.findall(r"^\s+ANTENNAMODEL (\w+) ;", body, re.M)
        pins[name] = (direction, layers, statements)
    return pins


def read_cells(paths):
    """Return {(macro, pin): (largest gate area, largest diffusion area)} from cell and macro LEF files."""
    cells = {}
    for path in paths:
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", path.read_text(), re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA ([\d.]+)", pin_body)]
                diff = [float(value) for value in re.findall(r"ANTENNADIFFAREA ([\d.]+)", pin_body)]
                cells[(macro, pin)] = (max(gate, default=0.0), max(diff, default=0.0))
    return cells


def net_shapes(net):
    """Return {layer name: [rectangles]} of the net's wires, patches and via boxes."""
    shapes = {}
    wire = net.getWire()
    if wire is None:
        return shapes
    paths, path, item = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                shapes.setdefault(shape.getTechLayer().getName(), []).append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            # Move the via's boxes by the offset of its placed outline
            via = shape.getTechVia() or shape.getVia()
            dx = shape.xMin() - via.getBBox().xMin()
            dy = shape.yMin() - via.getBBox().yMin()
            for box in via.getBoxes():
                shapes.setdefault(box.getTechLayer().getName(), []).append(
                    (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
    return shapes


def covered(rects):
    """Area of the union of rectangles, by rows of unit cells between the distinct edges."""
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    total = 0
    for low, high in zip(ys, ys[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= low and rect[3] >= high)
        reach = None
        for start, end in spans:
            if reach is None or start >= reach:
                total += (end - start) * (high - low)
                reach = end
            elif end > reach:
                total += (end - reach) * (high - low)
                reach = end
    return total


def expected(block, cells, tech):
    """Return {pin: (pin layers, gate, diff, {(statement, layer): area})} computed from the database."""
    micron = block.getDbUnitsPerMicron()
    kinds = {layer.getName(): layer.getType() for layer in tech.getLayers()}
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        net = bterm.getNet()
        gate = diff = 0.0
        for iterm in net.getITerms():
            key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
            if key not in cells:
                raise CheckError(f"no LEF gives {key[0]} pin {key[1]}, on the net of pin {bterm.getName()}")
            if iterm.getIoType() in ("INPUT", "INOUT"):
                gate += cells[key][0]
            diff += cells[key][1]
        shapes = net_shapes(net)
        layers = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
                shapes.setdefault(box.getTechLayer().getName(), []).append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        areas = {}
        for layer, rects in shapes.items():
            statement = {"ROUTING": "ANTENNAPARTIALMETALAREA", "CUT": "ANTENNAPARTIALCUTAREA"}[kinds[layer]]
            areas[(statement, layer)] = covered(rects) / micron ** 2
        found[bterm.getName()] = (layers, gate, diff, areas)
    return found


def compare(name, abstract, database):
    """Return the misses of one pin."""
    direction, layers, statements = abstract
    pin_layers, gate, diff, areas = database
    misses = []
    if layers != pin_layers:
        misses.append(f"on {sorted(layers)} in the abstract, on {sorted(pin_layers)} in the database")
    if statements.get("model") != ["OXIDE1"]:
        misses.append(f"antenna model {statements.get('model')}, expected OXIDE1 once")
    for keyword, value in (("ANTENNAGATEAREA", gate), ("ANTENNADIFFAREA", diff)):
        given = statements.get(keyword, [])
        if len(given) != 1:
            misses.append(f"{len(given)} {keyword} statements, expected one")
        elif given[0][1] not in pin_layers:
            misses.append(f"{keyword} on layer {given[0][1]}, not the pin's")
        elif abs(given[0][0] - value) > TOLERANCE:
            misses.append(f"{keyword} {given[0][0]:.6f} um2, the database gives {value:.6f}")
    for keyword in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
        given = {}
        for value, layer in statements.get(keyword, []):
            if layer is None or layer in given:
                misses.append(f"{keyword} without a layer or twice on {layer}")
            given[layer] = value
        wanted = {layer: area for (statement, layer), area in areas.items() if statement == keyword}
        for layer in sorted(set(given) | set(wanted)):
            if layer not in given:
                misses.append(f"no {keyword} on {layer}, where the database has {wanted[layer]:.6f} um2")
            elif layer not in wanted:
                misses.append(f"{keyword} {given[layer]:.6f} um2 on {layer}, where the database has no shape")
            elif abs(given[layer] - wanted[layer]) > TOLERANCE:
                misses.append(f"{keyword} {given[layer]:.6f} um2 on {layer}, the database gives {wanted[layer]:.6f}")
    return [f"pin {name}: {miss}" for miss in misses]


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract's antenna figures with the database.")
    parser.add_argument("--lef", required=True, type=Path, help="the hand-off abstract")
    parser.add_argument("--source", required=True, type=Path, help="source.json of the hand-off")
    parser.add_argument("--cells", required=True, nargs="+", type=Path, help="LEF files of the cells and macros")
    arguments = parser.parse_args()
    try:
        source = json.loads(arguments.source.read_text())
        database = Path(source["layout"]) / "6_final.odb"
        digest = hashlib.sha256(database.read_bytes()).hexdigest()
        if digest != source["odb_sha256"]:
            raise CheckError(f"{database} is not the database of this hand-off (sha256 {digest[:12]})")
        print(f"handoff_antenna_check: {arguments.lef} against {database}")
        abstract = read_abstract(arguments.lef)
        cells = read_cells(arguments.cells)
        db = odb.dbDatabase.create()
        odb.read_db(db, str(database))
        block = db.getChip().getBlock()
        database_figures = expected(block, cells, db.getTech())

        # Check every signal pin, both ways
        misses = []
        for name in sorted(set(abstract) | set(database_figures)):
            if name not in abstract:
                misses.append(f"pin {name}: a signal pin of the database, not of the abstract")
            elif name not in database_figures:
                misses.append(f"pin {name}: a signal pin of the abstract, not of the database")
            else:
                misses += compare(name, abstract[name], database_figures[name])
        inputs = [figures for name, figures in database_figures.items() if abstract.get(name, ("",))[0] == "INPUT"]
        layers = sum(len(figures[3]) for figures in database_figures.values())
        print(f"handoff_antenna_check: {len(abstract)} signal pins in the abstract, {len(database_figures)} in the "
              f"database, {layers} metal and cut areas, gate area {min(figure[1] for figure in inputs):.4f} to "
              f"{max(figure[1] for figure in inputs):.4f} um2 on the inputs")
        for miss in misses[:20]:
            print(f"handoff_antenna_check: MISS {miss}")
        if misses:
            print(f"handoff_antenna_check: FAIL {len(misses)} misses")
            return 1
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"handoff_antenna_check: FAIL {error}")
        return 1
    print("handoff_antenna_check: PASS every signal pin carries the database's figures")
    return 0


# Leave through os._exit, because openroad -python turns every SystemExit,
# a clean one included, into exit status 1
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
