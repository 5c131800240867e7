#!/usr/bin/env python3
"""Slack of each routed ECO pass at its start, on its estimate and routed.

Reads the pass reports (7_eco.txt, 7_eco2.txt, 7_eco3.txt) of a build's
report folder, prints a table and fails when a report lacks one of the three
readings, when a line cannot be read, or when a pass handed on routes that
leave a larger setup miss than its start's or add a hold miss.
"""
import argparse
import re
import sys
from pathlib import Path

PASSES = ["7_eco", "7_eco2", "7_eco3"]
SLACK = re.compile(r"^(before|repair|estimate|routed)\s+(\S+)\s+(slow|fast)\s+setup\s+(\S+) ns\s+hold\s+(\S+) ns$")
VERDICT = re.compile(r"^(input handed on|handed on): routed setup (\S+) ns from (\S+) ns at the start, "
                     r"hold (\S+) ns from (\S+) ns$")


def millis(value):
    return round(float(value) * 1000)


def read_pass(path):
    readings = {}
    verdict = None
    unchanged = False
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = SLACK.match(line)
        if match:
            tag, clock, corner, setup, hold = match.groups()
            readings.setdefault(tag, {})[(clock, corner)] = (float(setup), float(hold))
            continue
        match = VERDICT.match(line)
        if match:
            verdict = match.groups()
            continue
        if line == "nothing changed: the routes stand as they are":
            unchanged = True
            continue
        if re.match(r"^(before|repair|estimate|routed)\s+clk|^(input )?handed on", line):
            problems.append(f"line {number} not read: {line}")
    return readings, verdict, unchanged, problems


def worst(readings, tag):
    values = readings.get(tag, {}).values()
    setups = [setup for setup, hold in values if setup == setup]
    holds = [hold for setup, hold in values if hold == hold]
    return (min(setups) if setups else None, min(holds) if holds else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="folder with the pass reports")
    args = parser.parse_args()
    folder = Path(args.reports)
    failures = 0

    print(f"{'pass':8} {'start':>8} {'estimate':>9} {'routed':>8} {'hold':>8}  verdict")
    for name in PASSES:
        path = folder / f"{name}.txt"
        if not path.is_file():
            print(f"FAIL  {name}: no report {path}")
            failures += 1
            continue
        readings, verdict, unchanged, problems = read_pass(path)
        for problem in problems:
            print(f"FAIL  {name}: {problem}")
            failures += 1
        missing = [tag for tag in ("before", "estimate", "routed") if tag not in readings]
        if missing:
            print(f"FAIL  {name}: no {', '.join(missing)} slack")
            failures += 1
            continue
        clocks = set(readings["before"])
        for tag in ("estimate", "routed"):
            if set(readings[tag]) != clocks:
                print(f"FAIL  {name}: {tag} slack does not cover the clocks and corners of its start")
                failures += 1
        start_setup, start_hold = worst(readings, "before")
        estimate_setup, _ = worst(readings, "estimate")
        routed_setup, routed_hold = worst(readings, "routed")
        if unchanged:
            result = "nothing changed"
            kept = True
        elif verdict is None:
            print(f"FAIL  {name}: no verdict line")
            failures += 1
            continue
        else:
            result = verdict[0]
            kept = verdict[0] == "handed on"
            if millis(verdict[1]) != millis(routed_setup) or millis(verdict[2]) != millis(start_setup):
                print(f"FAIL  {name}: verdict reads {verdict[1]} from {verdict[2]} ns, "
                      f"the slack lines {routed_setup:.3f} from {start_setup:.3f} ns")
                failures += 1
        print(f"{name:8} {start_setup:8.3f} {estimate_setup:9.3f} {routed_setup:8.3f} {routed_hold:8.3f}  {result}")
        if kept:
            if millis(routed_setup) < millis(min(start_setup, 0.0)):
                print(f"FAIL  {name}: handed on routed setup {routed_setup:.3f} ns, a larger miss than its start's {start_setup:.3f} ns")
                failures += 1
            if routed_hold < 0 and millis(routed_hold) < millis(start_hold):
                print(f"FAIL  {name}: handed on routed hold {routed_hold:.3f} ns, below its start's {start_hold:.3f} ns")
                failures += 1

    print(f"ECO PASSES {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
