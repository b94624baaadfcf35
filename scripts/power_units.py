#!/usr/bin/env python3
"""Standard-cell power of each run by class and by unit, from the cell lists that scripts/power.tcl writes."""

import argparse
import collections
import sys

CLASSES = ["clock_buffer", "clock_gate", "sequential", "combinational", "spare"]
CLASS_TITLES = {"clock_buffer": "clock tree", "clock_gate": "clock gates",
                "sequential": "sequential", "combinational": "combinational", "spare": "spare cells"}


def unit_of(name):
    """Unit of a cell: the top-level instance that holds it, the clock trunk, the spares or the top level."""
    if name.startswith("trunk/"):
        return "clock trunk"
    if name.startswith("spare_"):
        return "spares"
    head = name.split("/")[0]
    if "." in head:
        return head.split(".")[0]
    return "top level"


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 8 or fields[2] not in CLASSES + ["macro"]:
                sys.exit(f"{path}:{number}: unparsed line")
            name, _, kind = fields[:3]
            loads = [] if fields[7] == "-" else fields[7].split(",")
            cells[name.split("/")[-1]] = (name, kind, float(fields[6]), loads)
    if not cells:
        sys.exit(f"{path}: no cells")

    # A gate that synthesis named belongs to the units of the cells that it
    # drives, followed through other such gates; the first unit found counts.
    found = {}

    def resolve(key, depth=0):
        if key in found:
            return found[key]
        name, kind, _, loads = cells[key]
        unit = unit_of(name)
        if unit == "top level" and kind == "combinational" and depth < 12:
            found[key] = "top level"
            for load in loads:
                if load in cells:
                    candidate = resolve(load, depth + 1)
                    if candidate != "top level":
                        unit = candidate
                        break
        found[key] = unit
        return unit

    power = collections.defaultdict(float)
    for key, (name, kind, total, _) in cells.items():
        if kind != "macro":
            power[(resolve(key), kind)] += total
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the runs' cell lists, RUN.cells")
    parser.add_argument("runs", nargs="+", help="runs, full load first")
    args = parser.parse_args()

    power = {run: read_cells(f"{args.folder}/{run}.cells") for run in args.runs}
    units = sorted({unit for run in args.runs for unit, _ in power[run]},
                   key=lambda unit: -sum(value for (name, _), value in power[args.runs[0]].items() if name == unit))

    print("Standard-cell power by class, mW")
    print(f"{'class':<16}" + "".join(f"{run:>11}" for run in args.runs))
    for kind in CLASSES:
        print(f"{CLASS_TITLES[kind]:<16}" + "".join(
            f"{1e3 * sum(v for (_, k), v in power[run].items() if k == kind):>11.3f}" for run in args.runs))
    print(f"{'total':<16}" + "".join(f"{1e3 * sum(power[run].values()):>11.3f}" for run in args.runs))
    print()
    print("Standard-cell power by unit, mW (clock tree, gates, sequential, combinational, spares)")
    for unit in units:
        row = f"{unit:<16}"
        for run in args.runs:
            parts = [1e3 * power[run].get((unit, kind), 0.0) for kind in CLASSES]
            row += f"  {sum(parts):7.3f} ({' '.join(f'{part:.3f}' for part in parts)})"
        print(row)


if __name__ == "__main__":
    main()
