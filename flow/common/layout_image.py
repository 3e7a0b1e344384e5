#!/usr/bin/env python3
import sys

import klayout.db as kdb
import klayout.lay as klay

if len(sys.argv) != 3:
    sys.exit("usage: layout_image.py BOXES PNG")
boxes_file, png_file = sys.argv[1], sys.argv[2]

# drawing order and colours, later kinds on top
styles = {
    "die": (0x000000, 1, False),
    "Metal5": (0xc8c8c8, 2, True),
    "TopMetal1": (0xf0b070, 3, True),
    "top": (0x808080, 4, True),
    "u_port": (0x2f7fd0, 5, True),
    "u_pred": (0x3aa655, 6, True),
    "macro": (0x7a4fb0, 7, True),
    "pin": (0xd02020, 8, True),
}

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for kind, (color, order, filled) in styles.items():
    layers[kind] = layout.layer(order, 0, kind)

with open(boxes_file) as stream:
    for line in stream:
        kind, _name, *coords = line.split()
        x0, y0, x1, y1 = map(int, coords)
        if kind not in layers:
            kind = "top"
        top.shapes(layers[kind]).insert(kdb.Box(x0, y0, x1, y1))

view = klay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for kind, (color, order, filled) in styles.items():
    props = klay.LayerPropertiesNode()
    props.source = f"{order}/0@1"
    props.name = kind
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if filled else 1
    props.width = 2 if kind in ("die", "macro") else 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
