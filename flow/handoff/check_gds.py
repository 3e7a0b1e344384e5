import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--cells", nargs="*", default=[])
parser.add_argument("--pins", help="ports, pins and macros of the database (check_layout.tcl)")
options = parser.parse_args()

faults = []


def fail(message):
    faults.append(message)
    print(f"HANDOFF FAIL: {options.level}: {message}")


# drawing and pin layers of each metal, from the platform's layer map
numbers = {}
with open(options.layer_map) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) == 4 and fields[1] == "PIN,LEFPIN":
            numbers[fields[0]] = (int(fields[2]), int(fields[3]))

layout = kdb.Layout()
try:
    layout.read(options.gds)
except RuntimeError as error:
    fail(f"{options.gds} does not read: {error}")
    print(f"handoff-check {options.level} gds done")
    raise SystemExit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [options.level]:
    fail(f"{options.gds} has the top cells {tops}, not {options.level}")
top = layout.cell(options.level)
if top is None:
    print(f"handoff-check {options.level} gds done")
    raise SystemExit(1)
for name in options.cells:
    cell = layout.cell(name)
    if cell is None or cell.is_ghost_cell() or cell.bbox().empty():
        fail(f"{options.gds} lacks the layout of {name}")


def micron_box(values):
    return kdb.DBox(*[float(value) for value in values])


if options.pins:
    with open(options.pins) as stream:
        lines = [line.split() for line in stream if line.strip()]
    width, height = (float(value) for value in lines[0][1:3])
    outline = top.dbbox()
    if abs(outline.left) > 1e-3 or abs(outline.bottom) > 1e-3 \
            or abs(outline.width() - width) > 1e-3 or abs(outline.height() - height) > 1e-3:
        fail(f"{options.gds} spans {outline}, the database 0 0 {width} {height}")

    # pin shapes and labels by layer
    shapes = {}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(info.layer, {}).setdefault(shape.text_string, []).append(
                    kdb.DPoint(shape.text_dpos.x, shape.text_dpos.y))
            elif shape.is_box() and info.datatype == 2:
                shapes.setdefault(info.layer, set()).add(str(shape.dbox))

    checked = 0
    for fields in lines:
        if fields[0] != "pin":
            continue
        name, kind, layer = fields[1:4]
        box = micron_box(fields[4:8])
        if layer not in numbers:
            fail(f"pin {name} is on {layer}, which the layer map lacks")
            continue
        number, datatype = numbers[layer]
        if str(box) not in shapes.get(number, set()):
            fail(f"pin {name} has no pin shape at {box} on {number}/{datatype} ({layer})")
        # one label per supply net is enough, one per signal pin must lie on it
        points = labels.get(number, {}).get(name, [])
        if kind in ("POWER", "GROUND"):
            if not points:
                fail(f"supply {name} has no label on {layer}")
        elif not any(box.contains(point) for point in points):
            fail(f"pin {name} has no label inside {box} on {layer}")
        checked += 1

    # macros at the database's locations, their abstract's outline placed by the instance
    placed = {}
    for instance in top.each_inst():
        placed.setdefault(instance.cell.name, []).append(instance.dcplx_trans)
    macros = 0
    for fields in lines:
        if fields[0] != "macro" or fields[1] not in options.cells:
            continue
        master, name = fields[1:3]
        expected = micron_box(fields[3:7])
        outline = kdb.DBox(0, 0, float(fields[7]), float(fields[8]))
        macros += 1
        if not any((trans * outline).to_s() == expected.to_s() for trans in placed.get(master, [])):
            fail(f"{name} ({master}) is not at {expected} in {options.gds}")
    print(f"handoff-check {options.level} gds: {checked} pin shapes and {macros} macros against the database")

if not faults:
    print(f"handoff-check {options.level} gds: {options.gds} has top cell {options.level} "
          f"and the cells {' '.join(options.cells)}")
print(f"handoff-check {options.level} gds done")
raise SystemExit(1 if faults else 0)
