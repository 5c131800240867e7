#!/usr/bin/env python3
"""Per-net wire capacitance and resistance of an estimate against an extraction.

usage: compare_wires.py ESTIMATE.spef EXTRACTED.spef [--worst N]
"""
import re
import sys
from collections import defaultdict


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    unit_c = 1.0
    unit_r = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                unit_c = float(value) * {'PF': 1e3, 'FF': 1.0}[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                unit_r = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif section == 'map' and line.startswith('*') and not line.startswith('*D_NET'):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
                    continue
                section = None
            if line.startswith('*D_NET'):
                _, name, cap = line.split()[:3]
                name = names.get(name, name)
                net = [float(cap) * unit_c, 0.0]
                nets[name.replace('\\', '')] = net
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CAP') or line.startswith('*CONN'):
                section = None
            elif line.startswith('*END'):
                section = None
                net = None
            elif section == 'res' and net is not None:
                parts = line.split()
                if len(parts) == 4:
                    net[1] += float(parts[3]) * unit_r
    return nets


def main():
    estimate = read_spef(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    worst = int(sys.argv[sys.argv.index('--worst') + 1]) if '--worst' in sys.argv else 20
    common = [n for n in extracted if n in estimate]
    if not common:
        sys.exit('no net in common')
    print(f'nets: {len(extracted)} extracted, {len(estimate)} estimated, {len(common)} in common')

    # ratio of totals by estimated capacitance
    bins = [0, 5, 10, 20, 50, 100, 200, 1e9]
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in common:
        cap = estimate[name][0]
        for low, high in zip(bins, bins[1:]):
            if low <= cap < high:
                entry = sums[(low, high)]
                entry[0] += 1
                entry[1] += cap
                entry[2] += extracted[name][0]
                entry[3] += estimate[name][1]
                entry[4] += extracted[name][1]
    print(f'{"estimated wire cap (fF)":>24} {"nets":>7} {"est fF":>10} {"ext fF":>10} {"C ratio":>8} {"R ratio":>8}')
    for low, high in zip(bins, bins[1:]):
        count, est_c, ext_c, est_r, ext_r = sums[(low, high)]
        if count:
            r_ratio = ext_r / est_r if est_r else float('nan')
            print(f'{f"{low} to {high:g}":>24} {count:7d} {est_c:10.0f} {ext_c:10.0f} {ext_c / est_c if est_c else float("nan"):8.3f} {r_ratio:8.3f}')

    # nets whose extraction most exceeds the estimate
    print(f'\nnets with the largest extracted excess (fF)')
    excess = sorted(common, key=lambda n: extracted[n][0] - estimate[n][0], reverse=True)
    for name in excess[:worst]:
        print(f'  {name:60s} est {estimate[name][0]:8.1f} ext {extracted[name][0]:8.1f} fF   est {estimate[name][1]:8.0f} ext {extracted[name][1]:8.0f} ohm')


main()
