#!/usr/bin/env python3
# Layout picture from a DEF

import argparse
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the macros and cells of a placed or routed block as a PNG.")
parser.add_argument("boxes", help="one line an instance: kind x0 y0 x1 y1 in um, and a first line: die x0 y0 x1 y1")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# Draw each instance as a box, macros, cells and spare cells on layers of their own
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {"die": picture.layer(1, 0), "macro": picture.layer(2, 0), "cell": picture.layer(3, 0),
          "spare": picture.layer(4, 0)}
count = 0
with open(args.boxes) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = db.DBox(*[float(value) for value in corners])
        if kind == "die":
            die = box
        canvas.shapes(layers[kind]).insert(box)
        count += 1
print(f"layout_image: read {count} boxes from {args.boxes}")

# Render with a fixed palette
view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
# Spare cells come last in the list, so that they are drawn on top
palette = ((1, 0x202020, 0xa0a0a0), (2, 0x3060c0, 0x80a0ff), (3, 0xe0a040, 0xe0a040), (4, 0x40ff60, 0x40ff60))
for number, fill, frame in palette:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
height = max(1, int(args.width * die.height() / die.width()))
view.save_image(args.png_file, args.width, height)
print(f"layout_image: wrote {args.png_file} ({args.width} x {height})")
