#!/usr/bin/env python3
"""Reads the report of the stricter antenna deck (scripts/antenna_strict.sh)
and judges it.

The deck is the kit's antenna deck in the reading of sign-off's closing notes
for ihp-sg13g2: a diode or a driver counts only from the metal that joins it
to the gate. Its cumulative metal rule (Ant.b, limit 200) reports every gate
at 200 or more; those notes let a ratio up to 220 stand. Every other rule of
the deck (contacts, poly, vias, diode size and wells) has no such allowance,
so any item of those fails.

Prints one line a reported gate and rule, then ANTENNA STRICT PASS or
ANTENNA STRICT FAIL; exits 0 only on PASS. A missing or unreadable report, an
item whose ratio can't be read or a rule not known here fails.
"""
import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
STANDS = 220.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# the cumulative value that the deck names for each metal
SUM_NAME = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
OTHER_RULES = re.compile(r"^Ant\.(a|c|g|h|i|[def]_\w+)$")


def fail(text):
    print(f"ANTENNA STRICT FAIL: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: antenna_strict.py REPORT.lyrdb")
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report not read: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        fail("report has no categories or items")
    categories = [c.findtext("name") for c in root.iter("category") if c.findtext("name")]
    if not any(name.startswith("Ant.b_") for name in categories):
        fail("report has no Ant.b category: the deck did not reach its metal rules")

    over = 0
    standing = 0
    gates = {}
    for item in root.find("items").findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [v.text or "" for v in item.iter("value")]
        shape = next((v for v in values if v.startswith(("polygon:", "box:"))), None)
        if shape is None:
            fail(f"{rule} item in {cell} without a shape")
        props = {}
        for text in values:
            match = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if match:
                props[match.group(1)] = float(match.group(2))
            elif not text.startswith(("polygon:", "box:")):
                fail(f"{rule} item in {cell}: value not understood: {text}")
        if rule.startswith("Ant.b_"):
            metal = rule[len("Ant.b_"):]
            if metal not in SUM_NAME:
                fail(f"rule {rule} not known")
            if SUM_NAME[metal] not in props:
                fail(f"{rule} item in {cell} without its ratio {SUM_NAME[metal]}")
            ratio = props[SUM_NAME[metal]]
            key = (cell, shape)
            # a gate is reported on every metal from the first over the limit
            # up; the first names the layer, the largest the ratio
            first, worst = gates.get(key, (metal, 0.0))
            if METALS.index(metal) < METALS.index(first):
                first = metal
            gates[key] = (first, max(worst, ratio))
        elif OTHER_RULES.match(rule):
            over += 1
            print(f"OVER  {rule} {cell} {shape}")
        else:
            fail(f"rule {rule} not known")
    for (cell, shape), (first, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        if ratio > STANDS:
            over += 1
            verdict = "OVER "
        else:
            standing += 1
            verdict = "STAND"
        print(f"{verdict} Ant.b {ratio:.1f} from {first} (limit {LIMIT:.0f}, {STANDS:.0f} may stand) {cell} {shape}")
    print(f"gates over {STANDS:.0f} or other rules: {over}; gates from {LIMIT:.0f} to {STANDS:.0f}: {standing}")
    if over:
        print("ANTENNA STRICT FAIL")
        sys.exit(1)
    print("ANTENNA STRICT PASS")


if __name__ == "__main__":
    main()
