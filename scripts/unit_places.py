#!/usr/bin/env python3
"""Where each unit's cells stand in a placed DEF, as an rst list-table."""

import argparse
import re
import sys
from collections import defaultdict

from unit_size import InputError, read_liberty, read_netlist, unit_shares

# Parts of the L-shaped core, split at the west arm's east edge and at bank 4's
# west edge
PARTS = ("west arm", "pin gap", "east arm")


def read_places(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read the DEF {path}: {error.strerror}")
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise InputError(f"{path} has no COMPONENTS")
    places = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         text[start:end], re.M):
        places[name.replace("\\", "")] = (master, float(x) / unit, float(y) / unit)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the netlist written with the DEF")
    parser.add_argument("def_path")
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()
    try:
        library = read_liberty(args.liberty)
        instances, outputs = read_netlist(args.netlist)
        places = read_places(args.def_path)
    except InputError as error:
        print(f"unit_places: {error}", file=sys.stderr)
        return 1

    # Split points from the banks
    banks = {}
    for name, (master, x, y) in places.items():
        match = re.match(r"bank(\d)\.memory$", name)
        if match:
            banks[int(match.group(1))] = x
    if len(banks) != 5:
        print(f"unit_places: {len(banks)} banks found in {args.def_path}, not 5", file=sys.stderr)
        return 1
    west_end = banks[1] + 784.48
    gap_end = banks[4]

    shares = unit_shares(instances, outputs, library)
    area = defaultdict(lambda: [0.0, 0.0, 0.0])
    cells = defaultdict(float)
    points = defaultdict(list)
    missing = 0
    for index, (master, name, _) in enumerate(instances):
        if master not in library or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if name not in places:
            missing += 1
            continue
        _, x, y = places[name]
        part = 0 if x < west_end else 1 if x < gap_end else 2
        for unit, share in shares[index].items():
            area[unit][part] += share * library[master]["area"]
            cells[unit] += share
        unit = max(shares[index], key=shares[index].get)
        points[unit].append((x, y, library[master]["area"]))
    if missing:
        print(f"unit_places: {missing} netlist cells are not in {args.def_path}", file=sys.stderr)
        return 1

    rows = [["unit", "cells", "area (um2)", *[f"{part} (%)" for part in PARTS], "centre (um)", "80% of area within (um)"]]
    for unit in sorted(area, key=lambda name: -sum(area[name])):
        total = sum(area[unit])
        spots = sorted(points[unit])
        if not spots:
            continue

        def spread(axis):
            ordered = sorted(spots, key=lambda spot: spot[axis])
            weight = sum(spot[2] for spot in ordered)
            low = high = None
            running = 0.0
            for spot in ordered:
                running += spot[2]
                if low is None and running >= 0.1 * weight:
                    low = spot[axis]
                if high is None and running >= 0.9 * weight:
                    high = spot[axis]
            return low, high

        weight = sum(spot[2] for spot in spots)
        centre_x = sum(spot[0] * spot[2] for spot in spots) / weight
        centre_y = sum(spot[1] * spot[2] for spot in spots) / weight
        (x_low, x_high), (y_low, y_high) = spread(0), spread(1)
        rows.append([unit, f"{cells[unit]:,.0f}", f"{total:,.0f}",
                     *[f"{100 * value / total:.0f}" for value in area[unit]],
                     f"({centre_x:,.0f}, {centre_y:,.0f})",
                     f"x {x_low:,.0f} to {x_high:,.0f}, y {y_low:,.0f} to {y_high:,.0f}"])

    print(".. list-table::\n   :header-rows: 1\n")
    for row in rows:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
