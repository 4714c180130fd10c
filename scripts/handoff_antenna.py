# Antenna figures of the block's signal pins

import argparse
import os
import sys

import odb

ROUTING, CUT = "ROUTING", "CUT"


class AntennaError(Exception):
    pass


def union_area(rects):
    """Area covered by a list of (x0, y0, x1, y1) rectangles, each overlap counted once."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def wire_shapes(net):
    """Return {layer: [rectangles]} of the net's routed wires and vias, in database units."""
    shapes = {}
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                # Place the via's own boxes where its outline landed
                via = shape.getTechVia() or shape.getVia()
                outline = via.getBBox()
                dx, dy = shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin()
                for box in via.getBoxes():
                    shapes.setdefault(box.getTechLayer(), []).append(
                        (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
            else:
                shapes.setdefault(shape.getTechLayer(), []).append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def largest(entries):
    return max((value for value, _ in entries), default=0.0)


def pin_figures(bterm, micron):
    """Gate and diffusion area on the pin's net, and the net's metal and cut area on each layer."""
    net = bterm.getNet()
    if net is None:
        raise AntennaError(f"pin {bterm.getName()} has no net")
    pin_layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(pin_layers) != 1:
        raise AntennaError(f"pin {bterm.getName()} is drawn on {sorted(pin_layers)}, not on one layer")
    gate = diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getMaster().getType() == "BLOCK":
            raise AntennaError(f"pin {bterm.getName()} reaches macro pin {iterm.getInst().getName()}/"
                               f"{mterm.getName()}, whose own metal is not read here")
        if iterm.getIoType() in ("INPUT", "INOUT") and mterm.hasDefaultAntennaModel():
            gate += largest(mterm.getDefaultAntennaModel().getGateArea())
        diff += largest(mterm.getDiffArea())

    # Add the pin's own shapes to the routed metal
    shapes = wire_shapes(net)
    for other in net.getBTerms():
        for bpin in other.getBPins():
            for box in bpin.getBoxes():
                shapes.setdefault(box.getTechLayer(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    areas = []
    for layer, rects in shapes.items():
        kind = {ROUTING: "metal", CUT: "cut"}.get(layer.getType())
        if kind is None:
            raise AntennaError(f"net {net.getName()} has a shape on {layer.getName()}, a {layer.getType()} layer")
        areas.append((layer.getNumber(), kind, layer.getName(), union_area(rects) / micron ** 2))
    areas.sort()
    return pin_layers.pop(), gate, diff, [(kind, name, area) for _, kind, name, area in areas]


def main():
    parser = argparse.ArgumentParser(description="Write the antenna figures of every signal pin of a block.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True, help="table to write: pin, figure, layer, area in um2")
    arguments = parser.parse_args()
    print(f"handoff_antenna: {arguments.odb}")
    try:
        db = odb.dbDatabase.create()
        odb.read_db(db, arguments.odb)
        block = db.getChip().getBlock()
        micron = block.getDbUnitsPerMicron()
        rows = ["pin,figure,layer,um2"]
        counts = {"input": 0, "output": 0}
        for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
            if bterm.getSigType() != "SIGNAL":
                continue
            direction = bterm.getIoType().lower()
            if direction not in counts:
                raise AntennaError(f"pin {bterm.getName()} is {direction}")
            counts[direction] += 1
            name = bterm.getName()
            layer, gate, diff, areas = pin_figures(bterm, micron)
            rows.append(f"{name},gate,{layer},{gate:.6f}")
            rows.append(f"{name},diff,{layer},{diff:.6f}")
            rows += [f"{name},{kind},{area_layer},{area:.6f}" for kind, area_layer, area in areas]
            if not any(kind == "metal" for kind, _, _ in areas):
                raise AntennaError(f"pin {name} has no metal")
        with open(arguments.out, "w") as table:
            table.write("\n".join(rows) + "\n")
    except (AntennaError, OSError) as error:
        print(f"handoff_antenna: FAIL {error}")
        return 1
    print(f"handoff_antenna: wrote {arguments.out}, {counts['input']} inputs and {counts['output']} outputs")
    return 0


# Leave through os._exit, because openroad -python turns every SystemExit,
# a clean one included, into exit status 1
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
