#!/usr/bin/env python3
"""Standard-cell power of each run from the timer's power reports, and the ratios to full load."""

import argparse
import re
import sys


def groups(path):
    """Total power of each group of a power report, in W, and the share of pins without activity."""
    found = {}
    counts = {}
    with open(path) as handle:
        for line in handle:
            count = re.match(r"(saif|unannotated)\s+(\d+)$", line)
            if count:
                counts[count.group(1)] = int(count.group(2))
            match = re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(5))
    if "Total" not in found or "Macro" not in found:
        sys.exit(f"{path}: no power table")
    if "saif" not in counts:
        sys.exit(f"{path}: no activity was read")
    unannotated = counts.get("unannotated", 0) / (counts["saif"] + counts.get("unannotated", 0))
    return found, unannotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the runs' power reports, RUN.power")
    parser.add_argument("--full", default="workload", help="the full-load run")
    parser.add_argument("--limit", action="append", default=[], metavar="RUN=PERCENT",
                        help="largest share of full-load standard-cell power that a run may use")
    parser.add_argument("--margin", action="append", default=[], metavar="RUN=PERCENT",
                        help="the release's own bar for a run, reported beside the limit and never failed")
    args = parser.parse_args()

    limits = {}
    for item in args.limit:
        run, percent = item.split("=")
        limits[run] = float(percent)
    margins = {}
    for item in args.margin:
        run, percent = item.split("=")
        if run not in limits:
            sys.exit(f"margin for {run}, which has no limit")
        margins[run] = float(percent)

    runs = [args.full] + list(limits)
    power = {}
    failed = []
    for run in runs:
        power[run], unannotated = groups(f"{args.folder}/{run}.power")
        if unannotated > 0.05:
            failed.append(f"{run} has no activity on {100 * unannotated:.1f}% of the pins")
    cells = {run: power[run]["Total"] - power[run]["Macro"] - power[run].get("Pad", 0.0) for run in runs}

    print(f"{'run':<10} {'total mW':>9} {'macros mW':>10} {'cells mW':>9} {'ratio':>7} {'limit':>6}"
          + (f" {'margin':>7}" if margins else ""))
    for run in runs:
        row = f"{run:<10} {power[run]['Total'] * 1e3:>9.3f} {power[run]['Macro'] * 1e3:>10.3f} {cells[run] * 1e3:>9.3f}"
        if run in limits:
            ratio = 100.0 * cells[run] / cells[args.full]
            row += f" {ratio:>6.1f}% {limits[run]:>5.0f}%"
            if ratio > limits[run]:
                failed.append(f"{run} {ratio:.1f}% over {limits[run]:.0f}%")
            if run in margins:
                row += f" {margins[run]:>5.1f}% {'met' if ratio <= margins[run] else 'MISSED'}"
        print(row)

    if failed:
        print("POWER RATIOS FAIL: " + ", ".join(failed))
        sys.exit(1)
    print("POWER RATIOS PASS")


if __name__ == "__main__":
    main()
