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
sessions += [(f"flat_{corner}", f"handoff-check jmem spef {corner} done", True) for corner in corners]
sessions += [(f"model_{corner}", f"handoff-check jmem model {corner} done", True) for corner in corners]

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
    expected += [f"{level}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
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

# port groups: the top's Liberty view in a wrapper against flat timing
rows = []
for corner in corners:
    figures = {}
    for side in ("flat", "model"):
        try:
            with open(os.path.join(options.check, f"{side}_{corner}.ports")) as stream:
                for line in stream:
                    _, _, group, ports, setup, hold = line.split()
                    figures.setdefault(group, {})[side] = (int(ports), float(setup), float(hold))
        except (OSError, ValueError):
            fail(f"port comparison at {corner}: no {side} figures")
    for group, sides in figures.items():
        if len(sides) == 2:
            rows.append((corner, group, sides["flat"], sides["model"]))
if rows:
    print("check-handoff: port groups, slack in ns, the top's Liberty view against flat timing")
    print(f"{'corner':6} {'group':13} {'ports':>5} {'setup flat':>10} {'view':>7} {'diff':>7} "
          f"{'hold flat':>9} {'view':>7} {'diff':>7}  view above flat by 0.05 ns or more")
    for corner, group, flat, model in rows:
        above = [check for check, index in (("setup", 1), ("hold", 2)) if model[index] - flat[index] >= 0.05]
        print(f"{corner:6} {group:13} {flat[0]:5d} {flat[1]:10.3f} {model[1]:7.3f} {model[1] - flat[1]:+7.3f} "
              f"{flat[2]:9.3f} {model[2]:7.3f} {model[2] - flat[2]:+7.3f}  {' '.join(above)}")

if faults:
    print(f"check-handoff: {len(faults)} faults")
    raise SystemExit(1)
print(f"check-handoff: passed ({len(sessions)} sessions)")
