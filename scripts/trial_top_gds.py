#!/usr/bin/env python3
# Trial top layout and its DRC frame

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb


def merge(arguments):
    """Stream the trial's DEF and put the block's and the cells' GDS under it."""
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    technology = db.Technology()
    technology.load(str(platform / "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = str(platform / "sg13g2.map")
    options.lefdef_config.lef_files = [str(platform / "lef/sg13g2_tech.lef"), str(platform / "lef/sg13g2_stdcell.lef"),
                                       str(arguments.lef)]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(arguments.def_file), options)
    top = layout.cell(arguments.top)
    if top is None:
        raise RuntimeError(f"{arguments.def_file} has no cell {arguments.top}")

    # Empty the abstract's and the cells' views before their GDS is read in
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in (arguments.gds, platform / "gds/sg13g2_stdcell.gds"):
        layout.read(str(gds))
    empty = [cell.name for cell in top.each_child_cell() if layout.cell(cell).is_empty()]
    if empty:
        raise RuntimeError(f"cells without GDS: {empty}")

    # Keep only what the top cell uses
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)
    merged.write(str(arguments.out))
    print(f"trial_top_gds: wrote {arguments.out}, {merged.cells()} cells")


def frame(arguments):
    """Clip the layout to the band between the die edge and a line inside the block's outline."""
    layout = db.Layout()
    layout.read(str(arguments.gds))
    top = layout.cell(arguments.top)
    die = top.dbbox()
    x0, y0, x1, y1 = (float(value) for value in arguments.block.split(","))
    inset = arguments.inset
    inner = db.DBox(x0 + inset, y0 + inset, x1 - inset, y1 - inset)
    boxes = [db.DBox(die.left, inner.top, die.right, die.top), db.DBox(die.left, die.bottom, die.right, inner.bottom),
             db.DBox(die.left, inner.bottom, inner.left, inner.top), db.DBox(inner.right, inner.bottom, die.right, inner.top)]
    clipped = layout.multi_clip(top.cell_index(), [box.to_itype(layout.dbu) for box in boxes])
    band = layout.create_cell(arguments.frame_cell)
    for index in clipped:
        band.insert(db.CellInstArray(index, db.Trans()))
    band.flatten(True)
    band.write(str(arguments.out))
    print(f"trial_top_gds: wrote {arguments.out}, the die less {inner.width():.1f} x {inner.height():.1f} um "
          f"of the block's inside")


def markers(arguments):
    """Count the deck's markers, leaving out those on the frame's inner cut."""
    database = rdb.ReportDatabase("drc")
    database.load(str(arguments.report))
    x0, y0, x1, y1 = (float(value) for value in arguments.block.split(","))
    inset = arguments.inset
    cut = db.DBox(x0 + inset, y0 + inset, x1 - inset, y1 - inset)
    near = cut.enlarged(arguments.guard, arguments.guard)
    counts, cut_counts = {}, {}
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        box = db.DBox()
        for value in item.each_value():
            for kind in ("box", "polygon", "path", "edge", "edge_pair"):
                if getattr(value, f"is_{kind}")():
                    box += getattr(value, kind)().bbox()
        if box.empty():
            raise RuntimeError(f"a {category} marker has no shape")
        # The frame holds nothing inside the cut, so a marker that reaches
        # within the guard of it lies on the cut
        target = cut_counts if near.overlaps(box) or near.touches(box) else counts
        target[category] = target.get(category, 0) + 1
    for category, count in sorted(cut_counts.items()):
        print(f"trial_top_gds: {count} {category} markers on the cut inside the block, left out")
    for category, count in sorted(counts.items()):
        print(f"trial_top_gds: MISS {count} {category} markers")
    print(f"trial_top_gds: DRC markers {sum(counts.values())}, on the cut {sum(cut_counts.values())}")
    return 1 if counts else 0


def main():
    parser = argparse.ArgumentParser(description="Build the trial top's GDS and the frame that the DRC deck reads.")
    commands = parser.add_subparsers(dest="command", required=True)
    stream = commands.add_parser("merge")
    stream.add_argument("--def", dest="def_file", required=True, type=Path)
    stream.add_argument("--lef", required=True, type=Path, help="the block's abstract")
    stream.add_argument("--gds", required=True, type=Path, help="the block's GDS")
    stream.add_argument("--top", required=True)
    stream.add_argument("--out", required=True, type=Path)
    for name in ("frame", "markers"):
        command = commands.add_parser(name)
        command.add_argument("--block", required=True, help="the block's outline in the top: x0,y0,x1,y1 in um")
        command.add_argument("--inset", type=float, required=True, help="depth of the band inside the block, um")
        if name == "frame":
            command.add_argument("--gds", required=True, type=Path)
            command.add_argument("--top", required=True)
            command.add_argument("--frame-cell", required=True)
            command.add_argument("--out", required=True, type=Path)
        else:
            command.add_argument("--report", required=True, type=Path)
            command.add_argument("--guard", type=float, required=True, help="distance from the cut, um")
    arguments = parser.parse_args()
    try:
        if arguments.command == "merge":
            merge(arguments)
        elif arguments.command == "frame":
            frame(arguments)
        else:
            return markers(arguments)
    except (RuntimeError, OSError) as error:
        print(f"trial_top_gds: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
