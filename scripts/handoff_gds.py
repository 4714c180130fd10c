#!/usr/bin/env python3
# GDS read-back against the abstract

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_lef import AbstractError, read_abstract  # noqa: E402

# GDS layer numbers of the kit's routing layers, and the datatypes of drawn
# metal, pins, fill and labels
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
VIAS = {"TopVia2": 133}
DRAWN, PIN, FILL, LABEL = 0, 2, 22, 25


class LayoutError(Exception):
    pass


def region(rects, dbu):
    shapes = db.Region()
    for x0, y0, x1, y1 in rects:
        shapes.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    return shapes.merged()


def metal(layout, top, number, window):
    """Return the merged metal of one layer, drawn, pin and fill shapes, touching a window."""
    shapes = db.Region()
    for datatype in (DRAWN, PIN, FILL):
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes.insert(db.Region(top.begin_shapes_rec_touching(index, window)))
    return shapes.merged()


def main():
    parser = argparse.ArgumentParser(description="Read the GDS back and hold it to the abstract.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", required=True, help="width,height in um")
    arguments = parser.parse_args()
    width, height = (float(value) for value in arguments.die.split(","))
    print(f"handoff_gds: {arguments.gds}")
    misses = []
    try:
        layout = db.Layout()
        layout.read(arguments.gds)
        dbu = layout.dbu

        # Check the top cell and its outline
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [arguments.top]:
            raise LayoutError(f"top cells {tops}, expected [{arguments.top}]")
        top = layout.top_cell()
        box = top.dbbox()
        outline = db.DBox(0, 0, width, height)
        if box != outline:
            misses.append(f"top cell box {box}, the die is {outline}")
        print(f"handoff_gds: top cell {top.name}, box {box}, {layout.cells()} cells, database unit {dbu} um")

        # Check the layers
        present = {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())
                   if not top.bbox_per_layer(layout.find_layer(info)).empty()}
        for name, number in LAYERS.items():
            shapes = sorted(datatype for layer, datatype in present if layer == number)
            if name == "TopMetal2":
                if shapes:
                    misses.append(f"TopMetal2 has shapes (datatypes {shapes})")
            elif DRAWN not in shapes:
                misses.append(f"{name} has no drawn shapes")
            print(f"handoff_gds: {name} ({number}): datatypes {shapes if shapes else 'none'}")
        for name, number in VIAS.items():
            if any(layer == number for layer, _ in present):
                misses.append(f"{name} has shapes")

        # Check that each pin of the abstract has a label of its name on its
        # layer inside its shapes, and metal under every shape
        _, _, size, pins, obstruction, layers = read_abstract(Path(arguments.lef))
        if size != (width, height):
            misses.append(f"abstract size {size}, the die is {(width, height)}")
        labels = {}
        for name, number in LAYERS.items():
            index = layout.find_layer(number, LABEL)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault((name, shape.text_string), []).append(shape.dtext.position())
        found = 0
        for name, _, _, shapes in pins:
            places = labels.get((shapes[0][0], name), [])
            if not any(db.DBox(*rect).contains(place) for layer, rect in shapes for place in places):
                misses.append(f"pin {name}: no label on {shapes[0][0]} inside its shapes")
                continue
            for layer, rect in shapes:
                pin = region([rect], dbu)
                window = pin.bbox()
                if not (pin - metal(layout, top, LAYERS[layer], window)).is_empty():
                    misses.append(f"pin {name}: {layer} shape {rect} is not all metal in the GDS")
            found += 1
        print(f"handoff_gds: {found} of {len(pins)} pins labelled and drawn as the abstract gives them")

        # Check that the outline left open on each layer holds only pin metal
        outline_region = region([(0, 0, width, height)], dbu)
        blocks = dict(re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", obstruction.group(1)))
        for layer in layers:
            rects = [tuple(float(value) for value in rect)
                     for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", blocks[layer])]
            open_area = outline_region - region(rects, dbu)
            pin_area = region([rect for _, _, _, shapes in pins for shape_layer, rect in shapes if shape_layer == layer], dbu)
            stray = open_area.not_interacting(pin_area)
            if not stray.is_empty():
                misses.append(f"{layer}: {stray.count()} open areas beside no pin, first {stray[0].bbox().to_dtype(dbu)}")
            foreign = (metal(layout, top, LAYERS[layer], open_area.bbox()) & open_area).not_interacting(pin_area)
            if not foreign.is_empty():
                misses.append(f"{layer}: metal of no pin in {foreign.count()} places outside the obstruction, "
                              f"first {foreign[0].bbox().to_dtype(dbu)}")
            print(f"handoff_gds: {layer}: {len(rects)} obstruction rectangles, "
                  f"{open_area.area() * dbu * dbu:.1f} um2 open around pins, {foreign.count()} foreign shapes there")
    except (LayoutError, AbstractError, RuntimeError, OSError) as error:
        print(f"handoff_gds: FAIL {error}")
        return 1
    for miss in misses:
        print(f"handoff_gds: MISS {miss}")
    if misses:
        print(f"handoff_gds: FAIL {len(misses)} misses")
        return 1
    print("handoff_gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
