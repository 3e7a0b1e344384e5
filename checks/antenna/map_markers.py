import argparse
import collections
import sys

import klayout.db as db
import klayout.rdb as rdb

import def_reader

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--topcell", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--bank-def", required=True)
parser.add_argument("--bank-cell", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--check-gds", action="store_true",
                    help="only check that the GDS holds the partitions and macros where the DEF puts them")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print("ANTENNA FAIL: " + message)


layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.topcell)
if top is None:
    sys.exit("ANTENNA FAIL: no cell %s in %s" % (args.topcell, args.gds))
top_design = def_reader.Design(args.top_def)
bank_design = def_reader.Design(args.bank_def)
sizes = def_reader.read_sizes(args.lef)
sizes[args.bank_cell] = (bank_design.die[2] - bank_design.die[0], bank_design.die[3] - bank_design.die[1])

# partitions and macros: real layout, placed as in the DEF
banks = {name: top_design.placement(name, sizes) for name, (master, *_) in top_design.components.items()
         if master == args.bank_cell}
if args.check_gds:
    top_macros = {name: master for name, (master, *_) in top_design.components.items()
                  if master.startswith("RM_IHPSG13")}
    bank_macros = {name: master for name, (master, *_) in bank_design.components.items()
                   if master.startswith("RM_IHPSG13")}
    placed = collections.defaultdict(list)
    for inst in top.each_inst():
        placed[layout.cell(inst.cell_index).name].append(str(inst.dcplx_trans))
    for name, where in banks.items():
        if str(where) not in placed[args.bank_cell]:
            fail("%s is not placed in the GDS at %s" % (name, where))
    for name, master in top_macros.items():
        if str(top_design.placement(name, sizes)) not in placed[master]:
            fail("%s (%s) is not placed in the GDS" % (name, master))
    bank_cell = layout.cell(args.bank_cell)
    inner = collections.defaultdict(list)
    if bank_cell is not None:
        for inst in bank_cell.each_inst():
            inner[layout.cell(inst.cell_index).name].append(str(inst.dcplx_trans))
    for name, master in bank_macros.items():
        if str(bank_design.placement(name, sizes)) not in inner[master]:
            fail("%s (%s) is not placed in the partition's GDS cell" % (name, master))
    for master in {args.bank_cell} | set(top_macros.values()) | set(bank_macros.values()):
        cell = layout.cell(master)
        if cell is None:
            fail("the GDS has no cell %s" % master)
        elif any(cell.begin_shapes_rec(layout.layer(number, 0)).at_end() for number in (1, 5, 8)):
            fail("cell %s has no Activ, GatPoly or Metal1, so it is an abstract" % master)
    print("antenna layout: %s holds %d partitions, %d macros at the top and %d in each partition" % (
        args.gds, len(banks), len(top_macros), len(bank_macros)))
    sys.exit(1 if failures else 0)

# gate to pin of each master, from its own GDS cell
layer_stack = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0),
               (125, 0), (126, 0), (133, 0), (134, 0)]
pin_maps = {}


def gate_pins(master):
    if master in pin_maps:
        return pin_maps[master]
    cell = layout.cell(master)
    if cell is None:
        return None
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
    extractor.include_floating_subcircuits = True
    poly = extractor.make_layer(layout.layer(5, 0), "poly")
    activ = extractor.make_layer(layout.layer(1, 0), "activ")
    gate = poly & activ
    field = poly - activ
    extractor.register(gate, "gate")
    extractor.register(field, "field")
    contact = extractor.make_layer(layout.layer(6, 0), "cont")
    extractor.connect(gate)
    extractor.connect(field)
    extractor.connect(gate, field)
    extractor.connect(gate, contact)
    extractor.connect(field, contact)
    below = contact
    for number, datatype in layer_stack:
        shapes = extractor.make_layer(layout.layer(number, datatype), "l%d" % number)
        extractor.connect(shapes)
        extractor.connect(below, shapes)
        if datatype == 0 and number not in (19, 29, 49, 66, 125, 133):
            labels = extractor.make_text_layer(layout.layer(number, 25), "t%d" % number)
            extractor.connect(shapes, labels)
        below = shapes
    extractor.extract_netlist()
    pin_maps[master] = (extractor, gate)
    return pin_maps[master]


def pin_at(master, point):
    if gate_pins(master) is None:
        return None
    extractor, gate = gate_pins(master)
    net = extractor.probe_net(gate, point)
    if net is None or not net.name:
        return None
    # the SRAM layouts label buses with angle brackets, their LEFs with square ones
    return net.name.replace("<", "[").replace(">", "]")


# instance lookup in buckets of 20 um
BUCKET = 20.0


def index(design):
    buckets = collections.defaultdict(list)
    for name, (master, *_) in design.components.items():
        if master not in sizes:
            continue
        where = design.placement(name, sizes)
        box = where * db.DBox(0, 0, *sizes[master])
        for column in range(int(box.left // BUCKET), int(box.right // BUCKET) + 1):
            for row in range(int(box.bottom // BUCKET), int(box.top // BUCKET) + 1):
                buckets[(column, row)].append((box, name, master, where))
    return buckets


def find(buckets, point):
    return [entry for entry in buckets.get((int(point.x // BUCKET), int(point.y // BUCKET)), [])
            if entry[0].contains(point)]


top_index = index(top_design)
bank_index = index(bank_design)
bank_net_pins = collections.defaultdict(list)
for pin, net in bank_design.pin_net.items():
    bank_net_pins[net].append(pin)


def inside_point(polygon):
    box = polygon.bbox()
    centre = box.center()
    if polygon.inside(centre):
        return centre
    region = db.Region(db.Polygon.from_dpoly(polygon * (1.0 / layout.dbu)))
    for part in region.decompose_trapezoids_to_region().each():
        return part.bbox().center().to_dtype(layout.dbu)
    return centre


def locate(point):
    """Net of the gate at a point of the top's frame: (level, bank, net, instance, pin)."""
    hits = find(top_index, point)
    if len(hits) != 1:
        return None, "%d top instances at %s" % (len(hits), point)
    box, name, master, where = hits[0]
    local = where.inverted() * point
    if master == args.bank_cell:
        inner = find(bank_index, local)
        if len(inner) != 1:
            return None, "%d instances of %s at %s (%s of the partition)" % (len(inner), name, point, local)
        _, inner_name, inner_master, inner_where = inner[0]
        pin = pin_at(inner_master, inner_where.inverted() * local)
        net = bank_design.term_net.get((inner_name, pin))
        if net is None:
            return None, "no net on %s/%s pin %s" % (name, inner_name, pin)
        return ("bank", name, net, inner_name, pin), None
    pin = pin_at(master, local)
    net = top_design.term_net.get((name, pin))
    if net is None:
        return None, "no net on %s pin %s" % (name, pin)
    return ("top", None, net, name, pin), None


def crossing(level, bank, net):
    """The top's net and the partition pins that it is joined to, or None."""
    if level == "bank":
        pins = bank_net_pins.get(net, [])
        if not pins:
            return None
        top_net = top_design.term_net.get((bank, pins[0]))
        return top_net, ["%s/%s" % (bank, pin) for pin in pins]
    pins = ["%s/%s" % (inst, pin) for inst, pin in top_design.net_terms.get(net, []) if inst in banks]
    return (net, pins) if pins else None


# markers
report = rdb.ReportDatabase("")
try:
    report.load(args.report)
except RuntimeError as error:
    print("check-antenna-flat: FAIL, report %s not read: %s" % (args.report, error))
    sys.exit(1)
rules = {category.name() for category in report.each_category()}
if report.top_cell_name != args.topcell or not {"Ant.a", "Ant.b_Metal1", "Ant.d_TopVia2", "Ant.i"} <= rules:
    print("check-antenna-flat: FAIL, %s is not a report of the antenna deck on %s (top cell %s, %d rules)" % (
        args.report, args.topcell, report.top_cell_name, len(rules)))
    sys.exit(1)
cell_ids = {cell.rdb_id(): cell for cell in report.each_cell()}


def layout_paths(cell):
    if cell.cell_index() == top.cell_index():
        return [db.DCplxTrans()]
    paths = []
    for parent in cell.each_parent_inst():
        outer_cell = layout.cell(parent.parent_cell_index())
        instance = parent.child_inst()
        for outer in layout_paths(outer_cell):
            for member in instance.dcell_inst.each_cplx_trans():
                paths.append(outer * member)
    return paths


def to_top(cell_id):
    """Every placement of a report cell in the top; the report names one example only."""
    cell = cell_ids[cell_id]
    if cell.name() == args.topcell:
        return [db.DCplxTrans()]
    found = layout.cell(cell.layout_name() or cell.name())
    if found is not None:
        return layout_paths(found)
    paths = []
    for reference in cell.each_reference():
        for outer in to_top(reference.parent_cell_id):
            paths.append(outer * reference.trans)
    return paths


# the deck's cumulative ratio for each rule, and the layer that the rule names
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
        "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
OWN_LAYERS = {"Ant.a": "GatPoly", "Ant.c": "Cont", "Ant.g": "diode", "Ant.h": "NWell", "Ant.i": "PWell"}
ORDER = list(SUMS)

rows = collections.OrderedDict()
markers = 0
for category in report.each_category():
    if category.num_items() == 0:
        continue
    rule = category.name()
    layer = rule.split("_", 1)[1] if "_" in rule else OWN_LAYERS.get(rule, rule)
    for item in report.each_item_per_category(category.rdb_id()):
        values = {}
        shapes = []
        for value in item.each_value():
            if value.is_polygon():
                shapes.append(value.polygon())
            elif value.is_box():
                shapes.append(db.DPolygon(value.box()))
            elif value.is_float() and value.tag_id:
                values[report.tag_name(value.tag_id).lstrip("#")] = value.float()
        ratio = values.get(SUMS.get(layer))
        placements = to_top(item.cell_id())
        if not shapes or not placements:
            fail("%s marker %d has no shape or no placement in %s" % (rule, item.rdb_id(), args.topcell))
            continue
        for where in placements:
            for shape in shapes:
                markers += 1
                point = inside_point(where * shape)
                found, why = locate(point)
                if found is None:
                    fail("%s marker at (%.3f %.3f) not mapped to a net: %s" % (rule, point.x, point.y, why))
                    continue
                level, bank, net, inst, pin = found
                join = crossing(level, bank, net)
                kind = "crossing" if join else ("partition-only" if level == "bank" else "top-only")
                row = rows.setdefault((bank, net), {
                    "kind": kind, "top_net": join[0] if join else None, "pins": join[1] if join else [],
                    "rules": collections.OrderedDict(), "gates": set(), "values": values})
                row["gates"].add("%s/%s" % (inst, pin))
                row["rules"].setdefault(rule, (layer, ratio))


def first(row):
    ranked = sorted(row["rules"].items(), key=lambda rule: ORDER.index(rule[1][0]) if rule[1][0] in ORDER else -1)
    return ranked[0]


def number(value):
    return "%.1f" % value if value is not None else "-"


with open(args.table, "w") as table:
    table.write("%-8s %-34s %-14s %-30s %-10s %8s %8s %5s  %s\n" % (
        "level", "net", "kind", "top net", "layer", "ratio", "worst", "gates", "partition pins / rules"))
    for (bank, net), row in rows.items():
        rule, (layer, ratio) = first(row)
        worst = max((value for _, value in row["rules"].values() if value is not None), default=None)
        table.write("%-8s %-34s %-14s %-30s %-10s %8s %8s %5d  %s; %s\n" % (
            bank or "top", net, row["kind"], row["top_net"] or "-", layer, number(ratio), number(worst),
            len(row["gates"]), " ".join(row["pins"]) or "-", " ".join(row["rules"])))
        steps = " ".join("%s %s" % (name, number(row["values"].get(name)))
                         for name in ("m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio",
                                      "tm1_ratio", "tm2_ratio") if row["values"].get(name))
        table.write("%-8s %-34s per layer: %s; gates %s\n" % ("", "", steps or "-", " ".join(sorted(row["gates"]))))
    table.write("markers %d, nets %d, not mapped %d\n" % (markers, len(rows), len(failures)))

for (bank, net), row in rows.items():
    rule, (layer, ratio) = first(row)
    gates = " ".join(sorted("%s%s" % ("%s/" % bank if bank else "", gate) for gate in row["gates"]))
    if row["kind"] == "crossing":
        name = "net %s (partition pin %s)" % (row["top_net"], " ".join(row["pins"]))
    else:
        name = "net %s%s" % ("%s/" % bank if bank else "", net)
    print("ANTENNA FAIL: %s %s at %s, %s ratio %s, gates %s" % (row["kind"], name, layer, rule, number(ratio), gates))
kinds = collections.Counter(row["kind"] for row in rows.values())
print("check-antenna-flat: %s, %d markers on %d nets (%d crossing, %d top-only, %d partition-only), "
      "%d not mapped, table %s" % (
          "FAIL" if markers or failures else "PASS", markers, len(rows), kinds["crossing"], kinds["top-only"],
          kinds["partition-only"], len(failures), args.table))
sys.exit(1 if markers or failures else 0)
