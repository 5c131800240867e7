#!/usr/bin/env python3
"""Compares clock arrivals from scripts/clock_arrivals.tcl: an estimate
against an extraction, overall and by unit, at the slow and fast corners.
Exits non-zero when the files hold no common pin or an unreadable line."""
import collections
import re
import sys


def load(path):
    arrivals = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: unparsed line")
        arrivals[fields[0]] = (float(fields[1]), float(fields[2]))
    return arrivals


def unit(pin):
    name = pin.split("/")[0].replace("\\", "")
    parts = name.split(".")
    if parts[0] == "u_pd" and len(parts) > 1:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(top)"


extracted = load(sys.argv[1])
estimated = load(sys.argv[2])
pins = sorted(set(extracted) & set(estimated))
if not pins:
    sys.exit("no common clock pin")
for index, corner in enumerate(("slow", "fast")):
    diffs = [estimated[pin][index] - extracted[pin][index] for pin in pins]
    mean = sum(diffs) / len(diffs)
    spread = (sum((d - mean) ** 2 for d in diffs) / len(diffs)) ** 0.5
    print(f"{corner}: {len(pins)} pins, estimate minus extraction mean {mean:+.3f} sd {spread:.3f} "
          f"from {min(diffs):+.3f} to {max(diffs):+.3f} ns")
groups = collections.defaultdict(list)
for pin in pins:
    groups[unit(pin)].append(pin)
print(f"{'unit':<16} {'pins':>5}  slow: estimate minus extraction   extracted range")
for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
    if len(members) < 3:
        continue
    diffs = [estimated[pin][0] - extracted[pin][0] for pin in members]
    values = [extracted[pin][0] for pin in members]
    print(f"{name:<16} {len(members):>5}  {min(diffs):+.3f} to {max(diffs):+.3f} (mean {sum(diffs) / len(diffs):+.3f})"
          f"   {min(values):.3f} to {max(values):.3f}")
