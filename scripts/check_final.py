#!/usr/bin/env python3
import collections
import re
import sys

SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PIN_ACCESS_LAYERS = ["Metal1"]
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
failures = []

# block pins inside the die
pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
checked = 0
for pin in re.split(r"\n\s*- ", pins)[1:]:
    name = pin.split()[0]
    for layer, x1, y1, x2, y2, x, y, turn in re.findall(
            r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", pin, re.S):
        checked += 1
        a, b, c, d = TURNS[turn]
        xs = [int(x) + a * int(px) + b * int(py) for px in (x1, x2) for py in (y1, y2)]
        ys = [int(y) + c * int(px) + d * int(py) for px in (x1, x2) for py in (y1, y2)]
        if min(xs) < die[0] or min(ys) < die[1] or max(xs) > die[2] or max(ys) > die[3]:
            failures.append(f"pin {name} on {layer} at ({int(x) / units:.2f}, {int(y) / units:.2f}) reaches outside the die")
if checked == 0:
    failures.append("no placed block pin found")

# routing layers of signal and clock nets
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
length = collections.Counter()
for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+) ((?:\( [-\d*]+ [-\d*]+(?: -?\d+)? \) ?)+)", nets):
    length[layer] += 0
    previous = None
    for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
        point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
        if previous:
            length[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
        previous = point
for layer in sorted(length):
    print(f"signal wire {layer:10} {length[layer]:12.0f} um")
    if layer not in SIGNAL_LAYERS + PIN_ACCESS_LAYERS:
        failures.append(f"signal wiring on {layer}")
if not length:
    failures.append("no routed signal wire found")

print(f"{checked} pin shapes checked")
for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
