#!/usr/bin/env python3
# Abstract obstructions and pin table

import argparse
import re
import sys
from pathlib import Path


class AbstractError(Exception):
    pass


def read_tech(path):
    """Return {routing layer: smallest spacing that its rules give}."""
    spacing = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", path.read_text(), re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING\s*;", body):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1)):
                values += [float(value) for value in row.split()]
        if not values:
            raise AbstractError(f"{path}: no spacing for {name}")
        spacing[name] = min(values)
    return spacing


def read_abstract(path):
    text = path.read_text()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        raise AbstractError(f"{path}: expected one macro, found {macros}")
    size = re.search(r"^\s+SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise AbstractError(f"{path}: no SIZE")
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", rects):
                shapes.append((layer, tuple(float(value) for value in rect)))
        if not direction or not use or not shapes:
            raise AbstractError(f"{path}: pin {name} lacks a direction, use or shape")
        pins.append((name, direction.group(1), use.group(1), shapes))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction:
        raise AbstractError(f"{path}: no OBS")
    layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1))
    return text, macros[0], (float(size.group(1)), float(size.group(2))), pins, obstruction, layers


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def subtract(width, height, holes):
    """Cover the outline less the holes with rectangles, in horizontal bands."""
    ys = sorted({0.0, height} | {y for hole in holes for y in (hole[1], hole[3])})
    bands = []
    for low, high in zip(ys, ys[1:]):
        if high - low <= 0:
            continue
        cuts = merge([(hole[0], hole[2]) for hole in holes if hole[1] < high and hole[3] > low])
        spans, x = [], 0.0
        for start, end in cuts:
            if start > x:
                spans.append((x, start))
            x = max(x, end)
        if x < width:
            spans.append((x, width))
        if bands and bands[-1][2] == spans and bands[-1][1] == low:
            bands[-1][1] = high
        else:
            bands.append([low, high, spans])
    return [(x0, low, x1, high) for low, high, spans in bands for x0, x1 in spans]


def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    if y0 <= 0 and y1 >= height:
        return "strap"
    sides = [name for name, touch in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                      ("north", y1 >= height)) if touch]
    return sides[0] if len(sides) == 1 else ""


def number(value, digits=3):
    return f"{value:.{digits}f}".rstrip("0").rstrip(".")


def read_antenna(path):
    """Return {pin: (pin layer, gate, diff, [(figure, layer, area)])} from the antenna table."""
    figures = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "pin,figure,layer,um2":
        raise AbstractError(f"{path}: not an antenna table")
    for line in lines[1:]:
        pin, figure, layer, value = line.split(",")
        entry = figures.setdefault(pin, [None, None, None, []])
        if figure in ("gate", "diff"):
            entry[0] = layer
            entry[1 if figure == "gate" else 2] = float(value)
        elif figure in ("metal", "cut"):
            entry[3].append((figure, layer, float(value)))
        else:
            raise AbstractError(f"{path}: unknown figure {figure} of pin {pin}")
    for pin, (layer, gate, diff, areas) in figures.items():
        if gate is None or diff is None or not any(figure == "metal" for figure, _, _ in areas):
            raise AbstractError(f"{path}: pin {pin} lacks its gate, diffusion or metal area")
    return figures


def antenna_lines(layer, gate, diff, areas):
    """LEF 5.8 antenna statements of one pin, each with its layer."""
    lines = [f"    ANTENNAPARTIALMETALAREA {number(area, 6)} LAYER {name} ;" for figure, name, area in areas
             if figure == "metal"]
    lines += [f"    ANTENNAPARTIALCUTAREA {number(area, 6)} LAYER {name} ;" for figure, name, area in areas
              if figure == "cut"]
    lines += [f"    ANTENNADIFFAREA {number(diff, 6)} LAYER {layer} ;", "    ANTENNAMODEL OXIDE1 ;",
              f"      ANTENNAGATEAREA {number(gate, 6)} LAYER {layer} ;"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Obstruct the outline on each occupied layer, less the pins.")
    parser.add_argument("--raw", required=True, help="abstract from write_abstract_lef")
    parser.add_argument("--tech", required=True, help="technology LEF, for the spacing rules")
    parser.add_argument("--layers", required=True, help="layers that must be obstructed, separated by commas")
    parser.add_argument("--free", required=True, help="layers that must hold nothing, separated by commas")
    parser.add_argument("--antenna", required=True, help="antenna table from handoff_antenna.py")
    parser.add_argument("--lef", required=True, help="abstract to write")
    parser.add_argument("--pins", required=True, help="pin table to write")
    arguments = parser.parse_args()
    expected = arguments.layers.split(",")
    free = arguments.free.split(",")
    print(f"handoff_lef: {arguments.raw}")

    try:
        spacing = read_tech(Path(arguments.tech))
        text, macro, (width, height), pins, obstruction, layers = read_abstract(Path(arguments.raw))
        print(f"handoff_lef: {macro}, {number(width)} x {number(height)} um, {len(pins)} pins, "
              f"obstructions on {' '.join(layers)}")

        # Check the layers write_abstract_lef found occupied
        if sorted(layers) != sorted(expected):
            raise AbstractError(f"obstructions on {layers}, expected {expected}")
        for name, _, _, shapes in pins:
            for layer, rect in shapes:
                if layer in free:
                    raise AbstractError(f"pin {name} has a shape on {layer}")
                if layer not in expected:
                    raise AbstractError(f"pin {name} is on {layer}, which has no obstruction")
        signal = [pin for pin in pins if pin[2] == "SIGNAL"]
        for name, _, _, shapes in signal:
            for layer, rect in shapes:
                if not edge(rect, width, height):
                    raise AbstractError(f"pin {name} does not reach exactly one edge of the outline")

        # Obstruct each layer over the whole outline, less each pin grown by
        # the layer's minimum spacing. write_abstract_lef gives one box over
        # the shapes' extent instead, which covers the pins and stops short
        # of the east edge. A wider clearance would uncover other nets'
        # wires, such as cfg_req's Metal3 0.22 um from cfg_wdata[6].
        blocks = []
        for layer in expected:
            halo = spacing[layer]
            holes = []
            for _, _, _, shapes in pins:
                for shape_layer, (x0, y0, x1, y1) in shapes:
                    if shape_layer == layer:
                        holes.append((max(0.0, x0 - halo), max(0.0, y0 - halo),
                                      min(width, x1 + halo), min(height, y1 + halo)))
            rects = subtract(width, height, holes)
            blocks.append(f"    LAYER {layer} ;")
            blocks += [f"     RECT  {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;" for x0, y0, x1, y1 in rects]
            print(f"handoff_lef: {layer}: {len(holes)} pin shapes kept clear by {halo} um, {len(rects)} rectangles")
        new = text[:obstruction.start(1)] + "\n".join(blocks) + "\n" + text[obstruction.end(1):]

        # Give every signal pin its antenna figures, ahead of its ports
        antenna = read_antenna(Path(arguments.antenna))
        names = {name for name, _, _, _ in signal}
        if set(antenna) != names:
            extra = sorted(set(antenna) ^ names)
            raise AbstractError(f"{len(extra)} pins are in only one of the abstract and the antenna table, "
                                f"such as {extra[0]}")
        for name, _, _, shapes in signal:
            layer, gate, diff, areas = antenna[name]
            if {shape_layer for shape_layer, _ in shapes} != {layer}:
                raise AbstractError(f"pin {name} is on {shapes[0][0]} in the abstract, on {layer} in the database")
            pin = re.compile(rf"(^  PIN {re.escape(name)}\n    DIRECTION \w+ ;\n    USE SIGNAL ;\n)", re.M)
            new, count = pin.subn(lambda match: match.group(1) + "\n".join(antenna_lines(layer, gate, diff, areas))
                                  + "\n", new)
            if count != 1:
                raise AbstractError(f"pin {name}: found {count} places for its antenna figures")
        inputs = [antenna[name] for name, direction, _, _ in signal if direction == "INPUT"]
        print(f"handoff_lef: antenna figures on {len(signal)} signal pins, gate area up to "
              f"{number(max(entry[1] for entry in inputs), 4)} um2 on the inputs, metal up to "
              f"{number(max(area for entry in antenna.values() for _, _, area in entry[3]), 1)} um2 on one layer")
        Path(arguments.lef).write_text(new)
        print(f"handoff_lef: wrote {arguments.lef}")

        # Write the pin table, west and east from north to south, north and
        # south from west to east
        rows = []
        for name, direction, use, shapes in pins:
            for layer, rect in shapes:
                side = edge(rect, width, height)
                if use != "SIGNAL" and side != "strap":
                    continue
                rows.append((side, layer, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, name, direction.lower(),
                             use.lower(), rect[2] - rect[0], rect[3] - rect[1]))
        order = {"north": 0, "west": 1, "south": 2, "east": 3, "strap": 4}
        rows.sort(key=lambda row: (order[row[0]], -row[3] if row[0] in ("west", "east") else row[2]))
        lines = ["pin,direction,use,edge,layer,x_um,y_um,width_um,height_um"]
        lines += [f"{name},{direction},{use},{side},{layer},{number(x)},{number(y)},{number(w)},{number(h)}"
                  for side, layer, x, y, name, direction, use, w, h in rows]
        Path(arguments.pins).write_text("\n".join(lines) + "\n")
        print(f"handoff_lef: wrote {arguments.pins}, {len(rows)} rows")
    except (AbstractError, KeyError, OSError) as error:
        print(f"handoff_lef: FAIL {error}")
        return 1
    print("handoff_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
