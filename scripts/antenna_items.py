#!/usr/bin/env python3
# ===========================================================================
# antenna_items.py: gates over the antenna limit in a report
# ===========================================================================
# antenna_items.py REPORT.lyrdb LOG [--expect-fail | --points FILE]
#
# With --points, the centre of each gate over the limit is written to FILE,
# one line "rule ratio x y" in microns, for the top's antenna ECO, and the
# run passes whenever the deck finished and its report was read.

import re
import sys
import xml.etree.ElementTree as ElementTree

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def fail(message):
    print(f"ANTENNA FAIL {message}")
    sys.exit(1)


report_path, log_path = sys.argv[1], sys.argv[2]
expect_fail = "--expect-fail" in sys.argv[3:]
points_path = None
if "--points" in sys.argv[3:]:
    index = sys.argv.index("--points")
    if index + 1 >= len(sys.argv):
        fail("--points needs a file")
    points_path = sys.argv[index + 1]

# The deck reports a crash and still exits 0, so its log must end its last
# rule and hold no error
try:
    log = open(log_path, encoding="utf-8", errors="replace").read()
except OSError as error:
    fail(f"no log: {error}")
if "ERROR" in log or "Executing rule Ant.i" not in log:
    fail(f"the deck did not finish, see {log_path}")

try:
    root = ElementTree.parse(report_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"no readable report: {error}")

# Worst ratio of each gate, over the rules that flag it
gates = {}
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    shape = None
    ratio = 0.0
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = VALUE.match(text)
        if text.startswith("polygon: ") or text.startswith("box: "):
            shape = text.split(": ", 1)[1]
        elif match:
            if match.group(1) != "has_diode":
                ratio = max(ratio, float(match.group(2)))
        else:
            fail(f"unread value in {rule}: {text}")
    if shape is None:
        fail(f"item of {rule} without a shape")
    key = (cell, shape)
    if key not in gates or ratio > gates[key][0]:
        gates[key] = (ratio, rule)

for (cell, shape), (ratio, rule) in sorted(gates.items(), key=lambda entry: -entry[1][0])[:20]:
    print(f"ITEM {rule:16s} ratio {ratio:10.1f}  {cell} {shape}")
print(f"FIGURE antenna_gates {len(gates)}")
if gates:
    print(f"FIGURE antenna_worst_ratio {max(ratio for ratio, _ in gates.values()):.1f}")

def centre(shape):
    """Centre of a polygon or box as the report writes it: (x,y;x,y;...)."""
    pairs = [pair.split(",") for pair in shape.strip("()").split(";")]
    try:
        xs = [float(x) for x, _ in pairs]
        ys = [float(y) for _, y in pairs]
    except ValueError:
        fail(f"unread shape: {shape}")
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


if points_path is not None:
    with open(points_path, "w", encoding="utf-8") as handle:
        for (cell, shape), (ratio, rule) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
            x, y = centre(shape)
            handle.write(f"{rule} {ratio:.1f} {x:.3f} {y:.3f}\n")
    print(f"ANTENNA POINTS {len(gates)} gates written to {points_path}")
    sys.exit(0)

if expect_fail:
    if not gates:
        fail("the bad case found no gate over the limit")
    print("ANTENNA PASS bad case rejected")
elif gates:
    fail(f"{len(gates)} gates over the limit")
else:
    print("ANTENNA PASS")
