#!/usr/bin/env python3
"""Print the main arcs of the block's Liberty views at each corner as an rst list-table.

Each view is timed by sta in a one-instance wrapper, with a buf_4 class
driver on the inputs, buf_8 on the clocks and 20 fF on the outputs. Setup and
hold are the largest requirement over an interface's inputs, and clock to
output the range over its outputs, early to late.

    view_arcs.py --work DIR --liberty slow=FILE --liberty fast=FILE
"""

import argparse
import fnmatch
import os
import sys

from check_views import read_arcs, read_dump, start

INPUTS = [("``sample_*`` inputs", "sample_*"), ("``replica_*`` inputs", "replica_*"),
          ("``axi_*`` inputs", "axi_*"), ("``bist_*`` inputs", "bist_*")]
OUTPUTS = [("``mark_*``", "mark_*"), ("``sample_ready``", "sample_ready"), ("``replica_ready``", "replica_ready"),
           ("``axi_*`` outputs", "axi_*")]


def worst(ports, arcs, pattern, direction, role):
    """Clocks, the earliest value, and the latest with its port, over the matching ports."""
    clocks = set()
    early = late = None
    for name in sorted(ports):
        if ports[name] != direction or not fnmatch.fnmatchcase(name, pattern):
            continue
        for arc_role, clock, values in arcs.get(name, []):
            if arc_role != role:
                continue
            clocks.add(clock)
            high = max(values[:2]) if role != "hold" else max(values[2:])
            low = min(values[2:])
            if late is None or high > late[0]:
                late = (high, name)
            if early is None or low < early:
                early = low
    return clocks, early, late


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    models = {}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        log = f"{work}/arcs_{corner}.log"
        start("sta", "liberty_arcs.tcl", log, VIEW_CORNER=corner, VIEW_LIBERTY=os.path.abspath(path),
              VIEW_WORK=work).wait()
        lines = read_dump(f"{work}/arcs_{corner}.txt")
        if lines is None:
            print(f"view_arcs: sta did not time {path}, see {log}", file=sys.stderr)
            return 1
        models[corner] = read_arcs(lines)
    corners = list(models)

    rows = [["arc", "ports", "clock"] + [f"{corner} (ns)" for corner in corners] + [f"worst port, {corners[0]}"]]
    plan = [(role, label, pattern, "input") for role in ("setup", "hold") for label, pattern in INPUTS]
    plan += [("Reg_Clk_to_Q", label, pattern, "output") for label, pattern in OUTPUTS]
    for role, label, pattern, direction in plan:
        found = [worst(*models[corner], pattern, direction, role) for corner in corners]
        if not any(late for _, _, late in found):
            print(f"view_arcs: no {role} arc at {pattern}", file=sys.stderr)
            return 1
        clocks = sorted(set().union(*(clocks for clocks, _, _ in found)))
        if role == "Reg_Clk_to_Q":
            values = [f"{early:.3f} to {late[0]:.3f}" for _, early, late in found]
            name = "clock to output"
        else:
            values = [f"{late[0]:.3f}" for _, _, late in found]
            name = role
        rows.append([name, label, ", ".join(f"``{clock}``" for clock in clocks)]
                    + values + [f"``{found[0][2][1]}``"])

    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
