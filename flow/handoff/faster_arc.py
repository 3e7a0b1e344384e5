import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--by", type=float, required=True, help="ns taken off every clock-to-output delay of the pin")
options = parser.parse_args()

with open(options.lib) as stream:
    lines = stream.read().split("\n")

# the pin's rising_edge arcs, their cell_rise and cell_fall tables
inside_pin = inside_arc = inside_table = False
depth = pin_depth = 0
changed = 0
for number, line in enumerate(lines):
    if re.match(r'\s*pin\("%s"\)\s*\{' % re.escape(options.pin), line):
        inside_pin, pin_depth = True, depth
    if inside_pin and re.match(r"\s*timing\(\)\s*\{", line):
        inside_arc = True
    if inside_arc and re.match(r"\s*timing_type\s*:\s*(rising_edge|falling_edge)\s*;", line):
        inside_arc = "clock"
    if inside_arc == "clock" and re.match(r"\s*cell_(rise|fall)\(", line):
        inside_table = True
    if inside_table and line.strip().startswith("values("):
        values = re.search(r'values\("([^"]*)"\)', line).group(1)
        faster = ",".join(f"{float(value) - options.by:.5f}" for value in values.split(","))
        lines[number] = line.replace(values, faster)
        changed += 1
        inside_table = False
    depth += line.count("{") - line.count("}")
    if inside_arc and line.strip() == "}" and depth == pin_depth + 1:
        inside_arc = False
    if inside_pin and depth == pin_depth:
        inside_pin = False

if not changed:
    raise SystemExit(f"faster_arc: no clock-to-output table of pin {options.pin} in {options.lib}")
with open(options.out, "w") as stream:
    stream.write("\n".join(lines))
print(f"faster_arc: {changed} tables of {options.pin} {options.by:.3f} ns faster in {options.out}")
