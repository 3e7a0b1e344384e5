import argparse
import collections
import fnmatch
import glob
import json
import math
import re
import sys

import klayout.db as db

import def_reader

parser = argparse.ArgumentParser()
parser.add_argument("--top-def", required=True)
parser.add_argument("--bank-def", required=True)
parser.add_argument("--bank-cell", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and cell LEFs (glob patterns)")
parser.add_argument("--rules", required=True, help="the kit's rule values, sg13g2_tech_default.json")
parser.add_argument("--pin", default="", help="partition pin, instance/pin; if empty, the pins of --bank are searched")
parser.add_argument("--bank", default="u_bank2", help="partition instance whose pins are searched")
parser.add_argument("--diodes", default="partition_diode_*", help="glob pattern of the diodes to delete")
parser.add_argument("--margin", type=float, default=5.0, help="microns around the net")
parser.add_argument("--cut-args", required=True, help="box and diodes for cut_layout.py, a word a line")
parser.add_argument("--expect", required=True, help="the line that check-antenna-flat must print")
args = parser.parse_args()


def stop(message):
    sys.exit("pick_bad_net: " + message)


# technology and cells
Pin = collections.namedtuple("Pin", "direction gate diff partial ports")
metals = []
widths = {}
via_layers = {}
cells = collections.defaultdict(dict)


def read_lef(path):
    block = macro = pin = None
    port_layer = None
    record = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0].upper()
            if macro:
                if key == "END" and words[1:2] == [macro]:
                    macro = None
                elif key == "OBS":
                    in_obs = True
                elif key == "END" and in_obs:
                    in_obs = False
                elif in_obs:
                    continue
                elif key == "PIN":
                    pin = words[1]
                    record = {"direction": None, "gate": 0.0, "diff": 0.0, "partial": {}, "ports": []}
                elif pin and key == "END" and words[1:2] == [pin]:
                    cells[macro][pin] = Pin(**record)
                    pin = None
                elif pin and key == "DIRECTION":
                    record["direction"] = words[1]
                elif pin and key == "ANTENNAGATEAREA":
                    record["gate"] = max(record["gate"], float(words[1]))
                elif pin and key == "ANTENNADIFFAREA":
                    record["diff"] = max(record["diff"], float(words[1]))
                elif pin and key == "ANTENNAPARTIALMETALAREA" and "LAYER" in words:
                    record["partial"][words[words.index("LAYER") + 1]] = float(words[1])
                elif pin and key == "LAYER":
                    port_layer = words[1]
                elif pin and key in ("RECT", "POLYGON"):
                    values = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                    xs, ys = values[0::2], values[1::2]
                    record["ports"].append((port_layer, db.DBox(min(xs), min(ys), max(xs), max(ys))))
            elif key == "MACRO" and len(words) == 2:
                macro = words[1]
            elif key == "LAYER" and len(words) == 2:
                block = words[1]
            elif key == "VIA" and len(words) >= 2:
                block = words[1]
                via_layers[block] = []
            elif key == "END" and words[1:2] == [block]:
                block = None
            elif block in via_layers and key == "LAYER":
                via_layers[block].append(words[1])
            elif block and key == "TYPE" and words[1] == "ROUTING":
                metals.append(block)
            elif block and key == "WIDTH" and words[2:] == [";"] and block not in widths:
                widths[block] = float(words[1])


for pattern in args.lef:
    for path in sorted(glob.glob(pattern)):
        read_lef(path)
if not metals:
    stop("no routing layers in %s" % " ".join(args.lef))
metal_index = {name: index for index, name in enumerate(metals)}
limit = json.load(open(args.rules))["drc_rules"]["Ant_b"]

top = def_reader.Design(args.top_def)
bank = def_reader.Design(args.bank_def)
sizes = def_reader.read_sizes(args.lef)
sizes[args.bank_cell] = (bank.die[2] - bank.die[0], bank.die[3] - bank.die[1])


def via_metals(text):
    found = {name: [metal_index[layer] for layer in layers if layer in metal_index]
             for name, layers in via_layers.items()}
    for line in def_reader.section(text, "VIAS").splitlines() if re.search(r"^VIAS \d+ ;", text, re.M) else []:
        words = line.split()
        if words[:1] == ["-"]:
            found[words[1]] = [metal_index[word] for word in words if word in metal_index]
    return {name: (min(layers), max(layers)) for name, layers in found.items() if layers}


def rule_widths(text, units):
    found = collections.defaultdict(dict)
    if not re.search(r"^NONDEFAULTRULES \d+ ;", text, re.M):
        return found
    rule = None
    for line in def_reader.section(text, "NONDEFAULTRULES").splitlines():
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            found[rule][words[2]] = int(words[words.index("WIDTH") + 1]) / units
    return found


# each DEF's nets, vias and rules, read once for every pin that is tried
Source = collections.namedtuple("Source", "nets starts vias rules units")
NET_END = re.compile(r"\s;")


def read_source(path, units):
    with open(path) as handle:
        text = handle.read()
    nets = def_reader.section(text, "NETS")
    starts = {match.group(1): match.start() for match in re.finditer(r"^[ \t]*- (\S+)", nets, re.M)}
    return Source(nets, starts, via_metals(text), rule_widths(text, units), units), text


top_source = read_source(args.top_def, top.units)[0]
bank_source, bank_text = read_source(args.bank_def, bank.units)
bank_pins_text = def_reader.section(bank_text, "PINS")
del bank_text

# wires of one net
Wire = collections.namedtuple("Wire", "side layer box length area patch")
Via = collections.namedtuple("Via", "lower point")
ORIENT_WORDS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def net_tokens(source, name):
    start = source.starts.get(name)
    if start is None:
        return None
    end = NET_END.search(source.nets, start)
    return source.nets[start:end.end()].replace("(", " ( ").replace(")", " ) ").split()


def routing(source, name, side, to_top):
    """Wires and vias of a net in the top's frame and units, from a DEF in its own frame."""
    tokens = net_tokens(source, name)
    if tokens is None:
        stop("no net %s in %s" % (name, side))
    vias = source.vias
    rules = source.rules
    units = source.units
    rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
    paths = []
    for index, token in enumerate(tokens):
        if token == "NEW" or (token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[index - 1] == "+"):
            items = []
            for item in tokens[index + 2:]:
                if item in ("NEW", "+", ";"):
                    break
                items.append(item)
            paths.append((tokens[index + 1], items))

    wires, cuts = [], []

    def place(box):
        return db.Box(to_top * db.DBox(box))

    for layer, items in paths:
        point = None
        position = 0
        while position < len(items):
            item = items[position]
            width = rules.get(rule, {}).get(layer, widths[layer])
            half = round(width * units / 2)
            if item == "(":
                close = items.index(")", position)
                values = items[position + 1:close]
                new = (point[0] if values[0] == "*" else int(values[0]),
                       point[1] if values[1] == "*" else int(values[1]))
                if point is not None and new != point:
                    length = (abs(new[0] - point[0]) + abs(new[1] - point[1])) / units
                    box = db.Box(db.Point(*point), db.Point(*new)).enlarged(half, half)
                    wires.append(Wire(side, metal_index[layer], place(box), length, length * width, False))
                point = new
                position = close + 1
            elif item == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in items[position + 2:position + 6])
                box = db.Box(point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                wires.append(Wire(side, metal_index[layer], place(box), 0.0, box.area() / units ** 2, True))
                position += 7
            elif item == "VIRTUAL":
                point = (int(items[position + 2]), int(items[position + 3]))
                position += 5
            elif item == "TAPER":
                position += 1
            elif item in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                position += 2
            else:
                if item not in vias:
                    stop("via %s of net %s has no definition" % (item, name))
                lower, upper = vias[item]
                cuts.append(Via(lower, place(db.Box(db.Point(*point), db.Point(*point)))))
                layer = metals[upper] if metal_index[layer] == lower else metals[lower]
                position += 2 if position + 1 < len(items) and items[position + 1] in ORIENT_WORDS else 1
    return wires, cuts


# connectivity as the deck joins it, one metal at a time
def components(step, parts):
    """Groups of parts joined through the metals up to this step; a part is a wire, a via or a term."""
    shapes = []
    for number, part in enumerate(parts):
        if isinstance(part, Wire):
            if part.layer <= step:
                shapes.append((number, part.layer, part.box))
        elif isinstance(part, Via):
            if part.lower + 1 <= step:
                shapes += [(number, part.lower, part.point), (number, part.lower + 1, part.point)]
        else:
            shapes += [(number, layer, box) for layer, box in part.shapes if layer <= step]
    parent = list(range(len(parts)))

    def root(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            one, other = shapes[first], shapes[second]
            if one[1] == other[1] and one[0] != other[0] and one[2].touches(other[2]):
                parent[root(one[0])] = root(other[0])
    return root


def joins(parts):
    return [components(step, parts) for step in range(len(metals))]


def pin_area(term, layer):
    if metals[layer] in term.partial:
        return term.partial[metals[layer]]
    region = db.Region([box for number, box in term.shapes if number == layer])
    return region.merged().area() / top.units ** 2


def evaluate(gate, parts, roots):
    """Per metal, the figures of the deck's ratio for the group that holds this gate."""
    rows = []
    total = 0.0
    start = next(number for number, part in enumerate(parts) if part is gate)
    for step, root in enumerate(roots):
        group = [part for number, part in enumerate(parts) if root(number) == root(start)]
        held = [part for part in group if isinstance(part, Term)]
        gate_area = sum(part.gate for part in held)
        diode_area = sum(part.diff for part in held)
        row = {"layer": metals[step], "gate": gate_area, "diodes": [part for part in held if part.diff > 0],
               "pins": sum(pin_area(part, step) for part in held if part.gate > 0)}
        for side in ("top", "partition"):
            own = [part for part in group if isinstance(part, Wire) and part.layer == step
                   and (part.side == "top") == (side == "top")]
            row[side] = (sum(1 for part in own if not part.patch), sum(part.length for part in own),
                         sum(part.area for part in own), sum(1 for part in own if part.patch))
        area = row["top"][2] + row["partition"][2] + row["pins"]
        row["ratio"] = 0.0 if diode_area > 0.16 else area / gate_area
        total += row["ratio"]
        row["total"] = total
        pieces = [part.box for part in group if isinstance(part, Wire) and part.layer == step]
        row["ups"] = [part.point.center() for part in parts if isinstance(part, Via) and part.lower == step
                      and any(piece.touches(part.point) for piece in pieces)]
        rows.append(row)
    return rows


def failing(rows):
    return next((row for row in rows if row["total"] > limit), None)


# one partition pin: its top net, the partition's side and the worst gate
Term = collections.namedtuple("Term", "side name master pin shapes gate diff partial outline")
Study = collections.namedtuple("Study", "pin net wires terms removed parts gate rows worst bank_net")
scale_top = db.DCplxTrans(top.units)


class Unfit(Exception):
    pass


def add_term(name, master, pin, where, side="top"):
    record = cells.get(master, {}).get(pin)
    if record is None:
        stop("no LEF pin %s of %s (%s)" % (pin, master, name))
    shapes = [(metal_index[layer], db.Box(scale_top * where * box)) for layer, box in record.ports
              if layer in metal_index]
    outline = db.Box(scale_top * where * db.DBox(0, 0, *sizes[master]))
    if side != "top":
        name = "%s/%s" % (side, name)
    return Term(side, name, master, pin, shapes, record.gate, record.diff, record.partial, outline)


def edge_shapes(pin, to_top):
    block = re.search(r"^\s*- %s \+ NET .*?;" % re.escape(pin), bank_pins_text, re.M | re.S).group(0)
    shapes = []
    pending = []
    for match in re.finditer(r"\+ LAYER (\S+)(?: \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                             r"|\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block):
        if match.group(1):
            pending.append((match.group(1), db.Box(*(int(value) for value in match.group(2, 3, 4, 5)))))
        else:
            rotation, mirror = def_reader.ORIENTS[match.group(8)]
            turn = db.DCplxTrans(1.0, 90.0 * rotation, mirror, db.DVector(int(match.group(6)), int(match.group(7))))
            shapes += [(metal_index[layer], db.Box(to_top * turn * db.DBox(box))) for layer, box in pending
                       if layer in metal_index]
            pending = []
    return shapes


def study(pin_name):
    bank_name, bank_pin = pin_name.split("/", 1)
    net = top.term_net.get((bank_name, bank_pin))
    if net is None:
        raise Unfit("%s is on no net of %s" % (pin_name, args.top_def))
    diodes = [inst for inst, _ in top.net_terms[net] if fnmatch.fnmatchcase(inst, args.diodes)]
    if not diodes:
        raise Unfit("net %s on %s has no %s instance in %s" % (net, pin_name, args.diodes, args.top_def))

    wires, cuts = routing(top_source, net, "top", db.DCplxTrans())
    terms, edges, removed = [], [], []
    bank_nets = set()
    inner_nets = {}
    for inst, pin in top.net_terms[net]:
        if inst == "PIN":
            continue
        master = top.components[inst][0]
        where = top.placement(inst, sizes)
        if master != args.bank_cell:
            term = add_term(inst, master, pin, where)
            (removed if inst in diodes else terms).append(term)
            continue

        # the partition side, taken to the top's frame
        bank_net = bank.pin_net.get(pin)
        if bank_net is None or (inst, bank_net) in bank_nets:
            continue
        bank_nets.add((inst, bank_net))
        to_top = scale_top * where * db.DCplxTrans(1.0 / bank.units)
        inner_wires, inner_cuts = routing(bank_source, bank_net, inst, to_top)
        wires += inner_wires
        cuts += inner_cuts
        edges.append(Term(inst, "%s/%s" % (inst, pin), args.bank_cell, pin, edge_shapes(pin, to_top),
                          0.0, 0.0, {}, None))
        for inner, inner_pin in bank.net_terms[bank_net]:
            if inner == "PIN":
                continue
            inner_where = where * bank.placement(inner, sizes)
            terms.append(add_term(inner, bank.components[inner][0], inner_pin, inner_where, inst))
            inner_nets[terms[-1].name] = bank_net

    if not edges:
        raise Unfit("%s has no net inside %s" % (pin_name, args.bank_cell))
    if not wires:
        raise Unfit("net %s has no routed wires in %s" % (net, args.top_def))
    gates = [term for term in terms if term.gate > 0 and term.side == bank_name]
    if not gates:
        raise Unfit("no gate on %s inside %s" % (pin_name, args.bank_cell))

    parts = wires + cuts + terms + edges
    roots = joins(parts)
    results = {gate.name: evaluate(gate, parts, roots) for gate in gates}

    def rank(gate):
        row = failing(results[gate.name])
        return (metal_index[row["layer"]] if row else len(metals), -(row["total"] if row else 0.0))

    gate = min(gates, key=rank)
    rows = results[gate.name]
    return Study(pin_name, net, wires, terms, removed, parts, gate, rows, failing(rows), inner_nets[gate.name])


def pin_order(pin):
    return [int(word) if word.isdigit() else word for word in re.split(r"(\d+)", pin)]


def check_bank(name):
    if top.components.get(name, (None,))[0] != args.bank_cell:
        stop("%s is no instance of %s in %s" % (name, args.bank_cell, args.top_def))


# the pin, given or searched
if args.pin:
    if "/" not in args.pin:
        stop("partition pin %s is not given as instance/pin" % args.pin)
    check_bank(args.pin.split("/", 1)[0])
    try:
        found = study(args.pin)
    except Unfit as reason:
        stop(str(reason))
    print("pin: %s, as given" % args.pin)
else:
    check_bank(args.bank)
    banks = {name for name, (master, *_) in top.components.items() if master == args.bank_cell}

    # A net that reaches another partition is passed over, because its clip spans every
    # partition on it and the deck on such a clip takes minutes.
    def alone(net):
        return not any(inst in banks and inst != args.bank for inst, _ in top.net_terms[net])

    candidates = sorted((pin for (inst, pin), net in top.term_net.items() if inst == args.bank and alone(net)
                         and any(fnmatch.fnmatchcase(name, args.diodes) for name, _ in top.net_terms[net])),
                        key=pin_order)
    if not candidates:
        stop("no pin of %s is on a net with a %s instance and no other partition" % (args.bank, args.diodes))

    # the first failure on Metal3 or below ends the search, a higher one is kept until then
    low = metal_index.get("Metal3", 2)
    found = None
    for tried, pin in enumerate(candidates, 1):
        try:
            result = study("%s/%s" % (args.bank, pin))
        except Unfit:
            continue
        if result.worst is None:
            continue
        if found is None or metal_index[result.worst["layer"]] <= low:
            found = result
        if metal_index[found.worst["layer"]] <= low:
            break
    if found is None:
        stop("none of the %d pins of %s with a %s instance and no other partition is on a net over the "
             "limit of %g without its diodes" % (len(candidates), args.bank, args.diodes, limit))
    print("pin: %s, tried %d of the %d pins of %s with a %s instance and no other partition, in name order%s" % (
        found.pin, tried, len(candidates), args.bank, args.diodes,
        "" if metal_index[found.worst["layer"]] <= low
        else ", none fails at %s or below, so the first that fails higher is taken" % metals[low]))

net, gate, rows, worst, removed = found.net, found.gate, found.rows, found.worst, found.removed

# clip box around the net, its cells and the partition's side
box = db.Box()
for part in found.wires:
    box += part.box
for term in found.terms + removed:
    box += term.outline
margin = round(args.margin * top.units)
box = box.enlarged(margin, margin)
clip = (math.floor(box.left / top.units), math.floor(box.bottom / top.units),
        math.ceil(box.right / top.units), math.ceil(box.top / top.units))

drivers = [term for term in found.terms
           if term.side == "top" and cells[term.master][term.pin].direction == "OUTPUT"]
print("bad net: %s is on %s, driven by %s, with %s" % (
    found.pin, net, " ".join("%s/%s (%s)" % (term.name, term.pin, term.master) for term in drivers) or "a port",
    " ".join("%s (%s)" % (term.name, term.master) for term in removed)))
print("clip: (%d %d) (%d %d) um, %g um around the net" % (clip + (args.margin,)))
print("gate: %s/%s of %s, ANTENNAGATEAREA %.4f um2" % (gate.name, gate.pin, gate.master, gate.gate))
print("hand computation without %s (DEF wires times their width, no via pads or wire ends;" % (
    " ".join(term.name for term in removed)))
print("pin metal and gate area from the LEF):")
print("%-10s %12s %10s %10s %18s %10s %10s %9s %9s %8s %10s  %s" % (
    "layer", "top segments", "length um", "area um2", "partition segments", "length um", "area um2", "pins um2",
    "gate um2", "ratio", "cumulative", "diodes"))
for row in rows:
    print("%-10s %12s %10.2f %10.3f %18s %10.2f %10.3f %9.3f %9.4f %8.1f %10.1f  %s" % (
        row["layer"], "%d%s" % (row["top"][0], "+%dp" % row["top"][3] if row["top"][3] else ""), row["top"][1],
        row["top"][2], "%d%s" % (row["partition"][0], "+%dp" % row["partition"][3] if row["partition"][3] else ""),
        row["partition"][1], row["partition"][2], row["pins"], row["gate"], row["ratio"], row["total"],
        " ".join("%s/%s" % (term.name, term.pin) for term in row["diodes"]) or "-"))
    if row is worst:
        break
if worst is None:
    stop("without %s, net %s stays within the limit of %g (cumulative %.1f at %s), so it cannot be the "
         "bad input; leave ANTENNA_BAD_PIN empty to search, or choose another pin" % (
             " ".join(term.name for term in removed), net, limit, rows[-1]["total"], rows[-1]["layer"]))
metal = worst["top"][2] + worst["partition"][2]
print("%s in all: %.2f um, %.3f um2, ratio %.3f / %.4f = %.2f, cumulative %.2f against %g (Ant.b)" % (
    worst["layer"], worst["top"][1] + worst["partition"][1], metal, metal + worst["pins"], worst["gate"],
    worst["ratio"], worst["total"], limit))
if worst["ups"]:
    print("the %s piece steps up to %s at %s" % (
        worst["layer"], metals[metal_index[worst["layer"]] + 1],
        " ".join("(%.2f %.2f)" % (point.x / top.units, point.y / top.units) for point in worst["ups"])))

protected = failing(evaluate(gate, found.parts + removed, joins(found.parts + removed)))
print("with %s: %s" % (" ".join(term.name for term in removed),
                       "fails at %s, cumulative %.1f" % (protected["layer"], protected["total"]) if protected
                       else "within the limit on every metal"))

pins = ["%s/%s" % (gate.side, name) for name, inner in bank.pin_net.items() if inner == found.bank_net]
expected = "ANTENNA FAIL: crossing net %s (partition pin %s) at %s," % (net, " ".join(pins), worst["layer"])
print("expected: " + expected)
with open(args.expect, "w") as handle:
    handle.write(expected + "\n")
with open(args.cut_args, "w") as handle:
    handle.write("--box\n%d,%d,%d,%d\n--remove\n%s\n" % (clip + ("\n".join(term.name for term in removed),)))
