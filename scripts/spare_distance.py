#!/usr/bin/env python3
"""Largest distance from a logic cell to the nearest spare of each type, from a placed DEF.

With --used FILE (instance names, one a line, # comments allowed), the spares
that a metal fix has used are left out of the spares and counted as logic, so
that only the spares left unused count; a name that is no spare of the DEF
fails the check.
"""

import argparse
import os
import re
import subprocess
import sys

import numpy

SETTINGS = "flow/settings.tcl"


class InputError(Exception):
    pass


def read_settings():
    """The spare group ({master: count}), the distance bound in um and the cell LEF, from the flow settings."""
    script = f"source {SETTINGS}; puts $spare_group; puts $spare_reach; puts $cell_lef"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    if result.returncode or len(lines) < 3:
        raise InputError(f"{SETTINGS}: spare settings unreadable: {result.stderr.strip()}")
    fields = " ".join(lines[:-2]).split()
    group = dict(zip(fields[0::2], (int(count) for count in fields[1::2])))
    return group, float(lines[-2]), lines[-1]


def read_lef(path):
    """{master: (class, width, height)} of the cell LEF, in um."""
    masters = {}
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name = fields[1]
                masters[name] = ["", 0.0, 0.0]
            elif name and fields[0] == "CLASS":
                masters[name][0] = " ".join(fields[1:]).rstrip(" ;")
            elif name and fields[0] == "SIZE":
                masters[name][1:] = [float(fields[1]), float(fields[3])]
            elif fields[0] == "END" and fields[1:] == [name]:
                name = None
    if not masters:
        raise InputError(f"{path}: no cells")
    return masters


def read_components(path):
    """The DEF's units and [(name, master, x, y, orientation)] of its placed components."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and section):
        raise InputError(f"{path}: no UNITS or COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                         entry, re.S)
        if not match:
            raise InputError(f"{path}: unplaced or unparsed component: {entry.strip()[:80]}")
        name, master, x, y, orientation = match.groups()
        components.append((name, master, int(x), int(y), orientation))
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return int(units.group(1)), components


def read_used(path):
    """The instance names of a list, one a line, with # comments and blank lines left out."""
    with open(path) as handle:
        return [line.split("#", 1)[0].strip() for line in handle if line.split("#", 1)[0].strip()]


def plain(name):
    """A DEF name without its escapes, as a database names the instance."""
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--used", metavar="FILE",
                        help="spares that a fix used, one a line (# comments allowed): left out of the spares")
    args = parser.parse_args()

    try:
        group, bound, lef = read_settings()
        masters = read_lef(lef)
        units, components = read_components(args.def_file)
        used = set(read_used(args.used)) if args.used else set()
    except (InputError, OSError) as error:
        sys.exit(f"ERROR {error}")
    spare_names = {plain(name) for name, *_ in components if name.startswith("spare_")}
    unknown = sorted(name for name in used if plain(name) not in spare_names)
    if unknown:
        print(f"SPARE DISTANCE FAIL: {len(unknown)} names of {args.used} are no spare cells of {args.def_file}: "
              + ", ".join(unknown[:10]) + (" ..." if len(unknown) > 10 else ""))
        sys.exit(1)
    used = {plain(name) for name in used}

    # Centres in um. Fill, taps, antenna diodes and macros are no logic.
    logic = []
    logic_names = []
    spares = {kind: [] for kind in group}
    left_out = {kind: 0 for kind in group}
    groups = set()
    for name, master, x, y, orientation in components:
        if master not in masters:
            continue
        kind, width, height = masters[master]
        if kind != "CORE":
            continue
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)
        if name.startswith("spare_"):
            groups.add(name.split("_")[1])
        if name.startswith("spare_") and plain(name) in used:
            # A used spare is logic now, and leaves its type one short.
            logic.append(centre)
            logic_names.append(name)
            if master in left_out:
                left_out[master] += 1
        elif name.startswith("spare_"):
            if master in spares:
                spares[master].append(centre)
        else:
            logic.append(centre)
            logic_names.append(name)
    if not logic:
        sys.exit(f"ERROR {args.def_file}: no logic cells")
    cells = numpy.array(logic)

    # Manhattan distance, as wires run. A group that lost or changed a cell
    # leaves its type short.
    failed = []
    print(f"{len(logic)} logic cells, {len(groups)} spare groups; bound {bound:.0f} um")
    if args.used:
        print(f"{len(used)} used spares left out ({args.used}), {sum(left_out.values())} of them of the group's types")
    print(f"{'type':<18}{'spares':>7}{'largest um':>12}  farthest cell")
    for kind, count in group.items():
        places = numpy.array(spares[kind])
        if len(places) != count * len(groups) - left_out[kind]:
            failed.append(f"{len(places)} {kind} in {len(groups)} groups" + (f" less {left_out[kind]} used" if left_out[kind] else ""))
        if not len(places):
            print(f"{kind:<18}{0:>7}{'-':>12}  -")
            failed.append(f"no {kind}")
            continue
        nearest = numpy.full(len(cells), numpy.inf)
        for place in places:
            numpy.minimum(nearest, numpy.abs(cells - place).sum(axis=1), out=nearest)
        worst = int(nearest.argmax())
        x, y = cells[worst]
        print(f"{kind:<18}{len(places):>7}{nearest[worst]:>12.1f}  {logic_names[worst]} at ({x:.0f}, {y:.0f})")
        if nearest[worst] > bound:
            failed.append(f"{kind} at {nearest[worst]:.1f} um")

    if failed:
        print("SPARE DISTANCE FAIL: " + ", ".join(failed))
        sys.exit(1)
    print("SPARE DISTANCE PASS")


if __name__ == "__main__":
    main()
