#!/usr/bin/env python3
import sys

import klayout.db as kdb
import klayout.lay as klay

if len(sys.argv) != 3:
    sys.exit("usage: picture.py BOXES PNG")
boxes_file, png_file = sys.argv[1:]

# one layer and colour for each kind of instance, units of the band by data flow
colours = {
    "die": 0xffffff, "partition": 0xd9d9d9, "macro": 0x8c8c8c, "pin": 0x000000,
    "u_rec_in": 0x1f77b4, "u_axil": 0x17becf, "u_regs": 0x9467bd, "u_list_mem": 0x7f7f7f,
    "u_seq": 0xe377c2, "u_pwt": 0xbcbd22, "u_issue": 0xff7f0e, "u_xbar": 0xd62728,
    "u_rob": 0x2ca02c, "u_out": 0x8c564b, "top": 0x393b79,
}
layout = kdb.Layout()
layout.dbu = 0.01
top = layout.create_cell("jmem")
layers = {}
for line in open(boxes_file):
    kind, name, x0, y0, x1, y1 = line.split()
    if kind not in colours:
        kind = "top"
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    top.shapes(layers[kind]).insert(kdb.DBox(float(x0), float(y0), float(x1), float(y1)))

view = klay.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind in sorted(layers, key=lambda k: list(colours).index(k)):
    node = klay.LayerPropertiesNode()
    node.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
    node.name = kind
    node.frame_color = 0x000000 if kind in ("die", "partition", "macro") else colours[kind]
    node.fill_color = colours[kind]
    node.dither_pattern = 0
    node.width = 2 if kind in ("die", "partition", "macro") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2400, 1620)
