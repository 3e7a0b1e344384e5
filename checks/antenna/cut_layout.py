import argparse
import fnmatch
import sys

import klayout.db as db

import def_reader

parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
parser.add_argument("--gds", required=True)
parser.add_argument("--topcell", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--box", help="x1,y1,x2,y2 in microns; the whole top if left out")
parser.add_argument("--remove", nargs="*", default=[], help="DEF components of the top to delete (names or glob patterns)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout(True)
layout.read(args.gds)
top = layout.cell(args.topcell)
design = def_reader.Design(args.def_path)
sizes = def_reader.read_sizes(args.lef)

removed = []
for pattern in args.remove:
    if pattern in design.components:
        matched = [pattern]
    else:
        matched = [name for name in design.components if fnmatch.fnmatchcase(name, pattern)]
    if not matched:
        sys.exit("cut_layout: no component matches %s" % pattern)
    removed += matched

box = db.DBox(*(float(value) for value in args.box.split(","))) if args.box else None

# delete first, so that a clipped copy never holds the instance
masters = {design.components[name][0] for name in removed}
placed = {}
for inst in top.each_inst():
    master = layout.cell(inst.cell_index).name
    if master in masters:
        placed.setdefault((master, str(inst.dcplx_trans)), []).append(inst)
for name in removed:
    master = design.components[name][0]
    where = design.placement(name, sizes)
    found = placed.get((master, str(where)), [])
    if len(found) != 1:
        sys.exit("cut_layout: %d instances of %s at %s for %s" % (len(found), master, where, name))
    if box is not None and not found[0].dbbox().inside(box):
        sys.exit("cut_layout: %s at %s is not inside the clip %s" % (name, where, box))
    found[0].delete()
    print("cut_layout: deleted %s (%s) at %s" % (name, master, where))

if box is not None:
    clip = layout.cell(layout.clip(top.cell_index(), box))
    top.name = args.topcell + "_full"
    clip.name = args.topcell
    top = clip
    print("cut_layout: clipped %s to (%g %g) (%g %g)" % (args.topcell, box.left, box.bottom, box.right, box.top))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(args.out, options)
