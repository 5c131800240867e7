#!/usr/bin/env python3
import collections
import pathlib
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

folder = pathlib.Path(sys.argv[1])
gds = sys.argv[2]
top = sys.argv[3]
reports = sorted(folder.rglob("*.lyrdb"))
if not reports:
    print(f"FAIL no DRC report database under {folder}")
    sys.exit(1)

# kit memory outlines
# The kit's SRAM layouts carry markers of their own (Metal1 pins off the 5 nm
# grid). A marker wholly inside one of them is listed apart, as sign-off does
# for a black box, and every other marker counts.
layout = db.Layout()
layout.read(gds)
outlines = []
for instance in layout.cell(top).each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        outlines.append(instance.dbbox())

counts = collections.Counter()
inside = collections.Counter()
for report in reports:
    root = tree.parse(report).getroot()
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'\"")
        cell = item.findtext("cell", "")
        values = "".join(item.find("values").itertext()) if item.find("values") is not None else ""
        points = [db.DPoint(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", values)]
        in_kit = cell.startswith("RM_IHPSG13_") or (
            points and any(all(outline.contains(point) for point in points) for outline in outlines))
        (inside if in_kit else counts)[rule] += 1

# A deck log without its closing line means that deck stopped early. The
# runner's own log (drc_run_TIME.log) is left out.
decks = [log for log in folder.rglob("*.log") if not log.name.startswith("drc_run_")]
if not decks:
    print(f"FAIL no deck log under {folder}")
    sys.exit(1)
unfinished = [log for log in decks if "completed" not in log.read_text(errors="replace")]
for log in unfinished:
    print(f"FAIL deck did not finish: {log}")

for rule, count in sorted(inside.items()):
    print(f"{rule:24} {count:6} inside kit SRAMs, not counted")
for rule, count in sorted(counts.items()):
    print(f"{rule:24} {count:6}")
print(f"total {sum(counts.values())} markers in {len(reports)} reports, {sum(inside.values())} more inside kit SRAMs")
sys.exit(1 if counts or unfinished else 0)
