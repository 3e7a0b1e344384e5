import argparse
import hashlib
import json
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--check", required=True, help="folder of the check sessions")
parser.add_argument("--out", required=True, help="folder of the handoff")
parser.add_argument("--corners", required=True)
parser.add_argument("--modes", required=True)
parser.add_argument("--scales", required=True, help="corner and capacitance scale against typ, in pairs")
options = parser.parse_args()
corners = options.corners.split()
modes = options.modes.split()
levels = ["jmem", "jmem_bank"]
faults = []


def fail(message):
    faults.append(message)
    print(f"HANDOFF FAIL: {message}")


# sessions: exit status, last line, faults they name, and warnings of the timing tools
sessions = []
for level in levels:
    sessions += [(f"{level}_layout", f"handoff-check {level} layout done", False),
                 (f"{level}_gds", f"handoff-check {level} gds done", False),
                 (f"{level}_liberty", f"handoff-check {level} liberty done", True)]
    sessions += [(f"{level}_spef_{corner}", f"handoff-check {level} spef {corner} done", True) for corner in corners]
    sessions += [(f"{level}_sdc_{mode}", f"handoff-check {level} sdc {mode} done", True) for mode in modes]
sessions.append(("jmem_bank_views_lef", "views: ", False))
sessions.append(("min_view", "handoff-check min view done", True))
for level in levels:
    for mode in modes:
        sessions += [(f"ports_flat_{level}_{mode}_{corner}", f"handoff-check {level} spef {corner} done", True)
                     for corner in corners]
        sessions += [(f"ports_model_{level}_{mode}_{corner}", f"handoff-check {level} model {mode} {corner} done", True)
                     for corner in corners]

for name, done, quiet in sessions:
    log = os.path.join(options.check, name + ".log")
    if not os.path.isfile(log):
        fail(f"{name}: no log ({log})")
        continue
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if line.startswith("HANDOFF FAIL: "):
            fail(line[len("HANDOFF FAIL: "):])
        elif line.startswith("VIEWS FAIL: "):
            fail(f"jmem_bank: {line}")
    try:
        with open(os.path.join(options.check, name + ".rc")) as stream:
            status = int(stream.read())
    except (OSError, ValueError):
        status = None
    if status != 0 or not any(line.startswith(done) for line in lines):
        tail = " | ".join(lines[-3:])
        fail(f"{name}: the session stopped (exit status {status}), last lines: {tail}")
    if quiet:
        for line in lines:
            if re.match(r"(Warning|Error)\b", line):
                fail(f"{name}: {line}")
                break

# capacitance of each corner's SPEF against typ, on the same sample of nets
scales = dict(zip(options.scales.split()[0::2], map(float, options.scales.split()[1::2])))
for level in levels:
    totals = {}
    for corner in corners:
        try:
            with open(os.path.join(options.check, f"{level}_{corner}.sample")) as stream:
                _, _, total, nets = stream.read().split()
            totals[corner] = float(total)
        except (OSError, ValueError):
            fail(f"{level} {corner} SPEF: no capacitance sample")
    if "typ" not in totals or totals["typ"] <= 0:
        continue
    for corner, total in totals.items():
        ratio = total / totals["typ"]
        expected = scales[corner] / scales["typ"]
        if abs(ratio - expected) > 0.002:
            fail(f"{level} {corner} SPEF: wire capacitance {ratio:.3f} of typ, where {corner} is {expected:.3f}")
    print("check-handoff: " + level + " SPEF wire capacitance against typ: "
          + ", ".join(f"{corner} {total / totals['typ']:.3f}" for corner, total in totals.items()))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# files and manifests
for level in levels:
    folder = os.path.join(options.out, level)
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pg.v"]
    expected += [f"{level}_{corner}{kind}" for corner in corners for kind in (".lib", "_min.lib", ".spef")]
    expected += [f"{level}_{mode}.sdc" for mode in modes]
    for name in expected + ["manifest.json"]:
        if not os.path.isfile(os.path.join(folder, name)):
            fail(f"{level}: {name} is missing")
    try:
        with open(os.path.join(folder, "manifest.json")) as stream:
            manifest = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{level}: the manifest does not read ({error})")
        continue
    listed = {entry["file"]: entry for entry in manifest.get("files", [])}
    for name in sorted(set(os.listdir(folder)) - {"manifest.json"}):
        path = os.path.join(folder, name)
        if name not in listed:
            fail(f"{level}: {name} is not in the manifest")
        elif os.path.getsize(path) != listed[name]["bytes"] or sha256(path) != listed[name]["sha256"]:
            fail(f"{level}: {name} differs from its manifest entry")
    for name in listed:
        if not os.path.isfile(os.path.join(folder, name)):
            fail(f"{level}: {name} of the manifest is missing")
    verdict = manifest.get("signoff_verdict")
    if verdict != "PASS":
        fail(f"{level}: the sign-off verdict of its layout is '{verdict}', not PASS")
    print(f"check-handoff: {level} manifest of {len(listed)} files, commit {manifest.get('commit', '')[:7]}"
          f"{' (dirty tree)' if manifest.get('tree_dirty') else ''}, sign-off {verdict}")

# ports: each level's Liberty views in a wrapper against flat timing
groups = {
    "jmem": [
        ("west_inputs", "input", r"rec_valid|rec_index\[\d+\]|rec_data\[\d+\]|list_valid|list_data\[\d+\]|aclk_en"),
        ("west_outputs", "output", r"rec_ready|list_ready"),
        ("east_inputs", "input", r"nbr_ready"),
        ("east_outputs", "output", r"nbr_valid|nbr_data\[\d+\]|nbr_slot\[\d+\]|nbr_last|nbr_empty"),
        ("axi_inputs", "input", r"s_axil_\w+"),
        ("axi_outputs", "output", r"s_axil_\w+"),
        ("resets", "input", r"rst_n|aresetn"),
        ("test_inputs", "input", r"scan_en|test_mode|scan_in\[\d+\]"),
        ("test_outputs", "output", r"scan_out\[\d+\]"),
    ],
    "jmem_bank": [
        ("request_inputs", "input", r"req_(valid|write|addr|tag|wid|data)(\[\d+\])?"),
        ("return_outputs", "output", r"ret_(valid|tag|data)(\[\d+\])?"),
        ("acknowledge_outputs", "output", r"req_credit|wr_done|wr_id\[\d+\]"),
        ("control_inputs", "input", r"rst_n|blk_time\[\d+\]"),
        ("test_inputs", "input", r"scan_en|test_mode|scan_in\[\d+\]"),
        ("test_outputs", "output", r"scan_out\[\d+\]"),
    ],
}

# Causes of pessimism found in the paths. A group pessimistic by more than the limit
# without an entry here is a fault, so that every such group has been read.
PORT_LOAD_SETUP = ("the max view's clock-to-output table adds the delay of the SDC's port load, which flat timing "
                   "on the extracted net leaves out, and its arcs start after the earliest clock input")
DRIVER_SETUP = ("the setup table starts at the pin, and the parent's driver delay into the pin's whole "
                "capacitance exceeds flat timing's driver delay into the extracted net")
FIRST_GATE_HOLD = ("the hold check leaves out the driver and wire delay to the first gate and the clock input's "
                   "spread, both to the safe side")
SLOW_NET_HOLD = ("the partitions' hold checks hold for the fast transition of the driving cell at their pins, "
                 "and the top's slow nets to the partitions' scan inputs delay the data in flat timing")
PIN_LOAD_HOLD = ("the min view's clock-to-output is the early arrival at the pin's own capacitance, after the "
                 "latest bound of the clock input, and rises only beyond the SDC's port load")
causes = {
    ("jmem", "axi_inputs", "setup"): "CRPR: flat credits the clock path through the aclk gate that the reference "
                                     "register shares with the capturing register, a view cannot",
    ("jmem", "axi_inputs", "hold"): "CRPR of the clock path through the aclk gate, as for setup",
    ("jmem", "resets", "setup"): "the view holds both modes' arcs, func holds test_mode low and flat times no "
                                 "reset through the synchronizer bypass",
    ("jmem", "resets", "hold"): "both modes' arcs in one view, as for setup",
    ("jmem", "west_inputs", "setup"): DRIVER_SETUP,
    ("jmem", "test_inputs", "setup"): DRIVER_SETUP,
    ("jmem", "west_inputs", "hold"): FIRST_GATE_HOLD,
    ("jmem", "test_inputs", "hold"): SLOW_NET_HOLD,
    ("jmem", "east_outputs", "hold"): PIN_LOAD_HOLD,
    ("jmem", "test_outputs", "hold"): ("the partitions' min views hold the early clock-to-output at the pin's own "
                                       "load, and the top loads the partitions' scan outputs with long nets (1.06 ns "
                                       "on a partition's output buffer at the slow corner)"),
}
for level, groups_of_level in (("jmem", ("west_outputs", "east_outputs", "axi_outputs", "test_outputs")),
                               ("jmem_bank", ("return_outputs", "acknowledge_outputs", "test_outputs"))):
    for group in groups_of_level:
        causes[(level, group, "setup")] = PORT_LOAD_SETUP
optimism_limit = 0.010
pessimism_limit = 0.050


def group_of(level, port, direction):
    for group, side, pattern in groups[level]:
        if side == direction and re.fullmatch(r"(?:%s)(?:\[\d+\])?" % pattern, port):
            return group
    return None


def read_ports(name):
    ports = {}
    path = os.path.join(options.check, name + ".ports")
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words and words[0] == "port":
                    ports[words[1]] = (words[2], words[3], words[4])
    except (OSError, IndexError):
        fail(f"{name}: no port slacks ({path})")
        return None
    return ports


table = {}
pessimistic = []
for level in levels:
    for mode in modes:
        for corner in corners:
            flat = read_ports(f"ports_flat_{level}_{mode}_{corner}")
            model = read_ports(f"ports_model_{level}_{mode}_{corner}")
            if flat is None or model is None:
                continue
            for port in sorted(set(flat) | set(model)):
                if port not in flat or port not in model:
                    fail(f"{level} {mode} {corner}: port {port} is {'not ' if port not in model else ''}in the view's "
                         f"wrapper and {'not ' if port not in flat else ''}in the netlist")
                    continue
                direction = flat[port][0]
                group = group_of(level, port, direction)
                if group is None:
                    fail(f"{level}: {direction} {port} belongs to no port group")
                    continue
                row = table.setdefault((level, mode, corner, group), {"ports": 0, "setup": [], "hold": []})
                compared = False
                for check, index in (("setup", 1), ("hold", 2)):
                    flat_slack, model_slack = flat[port][index], model[port][index]
                    if (flat_slack == "-") != (model_slack == "-"):
                        timed, untimed = ("flat", "from the view") if model_slack == "-" else ("from the view", "flat")
                        fail(f"{level} {mode} {corner} {group} {port}: {check} is timed {timed}, not {untimed}")
                        continue
                    if flat_slack == "-":
                        continue
                    compared = True
                    difference = float(model_slack) - float(flat_slack)
                    row[check].append((difference, port))
                row["ports"] += compared

# optimistic ports, the worst few of each group and check by name
shown = 5
for (level, mode, corner, group), row in table.items():
    for check in ("setup", "hold"):
        optimistic = sorted(((difference, port) for difference, port in row[check] if difference > optimism_limit),
                            reverse=True)
        for difference, port in optimistic[:shown]:
            fail(f"{level} {mode} {corner} {group} {port}: {check} slack from the view "
                 f"optimistic by {difference:.3f} ns")
        if len(optimistic) > shown:
            fail(f"{level} {mode} {corner} {group}: {check} slack from the view optimistic at "
                 f"{len(optimistic) - shown} more ports")

if table:
    print("check-handoff: ports, view slack against flat in ns (optimism: view above flat, pessimism: view below)")
    print(f"{'level':9} {'mode':5} {'corner':6} {'group':19} {'ports':>5} {'setup optimism':>14} {'pessimism':>9} "
          f"{'hold optimism':>13} {'pessimism':>9}")
    for (level, mode, corner, group), row in table.items():
        figures = []
        for check in ("setup", "hold"):
            differences = [difference for difference, _ in row[check]]
            if differences:
                figures += [f"{max(differences):+.3f}", f"{-min(differences):+.3f}"]
                worst, port = min(row[check])
                if -worst > pessimism_limit:
                    pessimistic.append((level, mode, corner, group, check, -worst, port))
            else:
                figures += ["-", "-"]
        print(f"{level:9} {mode:5} {corner:6} {group:19} {row['ports']:5d} {figures[0]:>14} {figures[1]:>9} "
              f"{figures[2]:>13} {figures[3]:>9}")

if pessimistic:
    print(f"check-handoff: views pessimistic by more than {pessimism_limit:.3f} ns")
    for level, mode, corner, group, check, amount, port in pessimistic:
        cause = causes.get((level, group, check))
        if cause is None:
            fail(f"{level} {mode} {corner} {group}: {check} from the view pessimistic by {amount:.3f} ns ({port}), "
                 "with no recorded cause")
        else:
            print(f"  {level} {mode} {corner} {group}: {check} by {amount:.3f} ns ({port})")
    print("check-handoff: causes of pessimism")
    for (level, group, check), cause in causes.items():
        print(f"  {level} {group} {check}: {cause}")

if faults:
    print(f"check-handoff: {len(faults)} faults")
    raise SystemExit(1)
print(f"check-handoff: passed ({len(sessions)} sessions)")
