#!/usr/bin/env python3
"""Reset tree figures of one or two builds as rst tables, one for each tree."""

import argparse
import sys

FIGURES = [
    ("cell", "root cell"),
    ("sinks", "RESET_B pins"),
    ("buffers", "buffers"),
    ("depth_least", "depth, least"),
    ("depth_most", "depth, most"),
    ("slow_arrival_least", "slow: release after clock, least (ns)"),
    ("slow_arrival_most", "slow: release after clock, most (ns)"),
    ("slow_spread", "slow: spread (ns)"),
    ("slow_recovery", "slow: recovery slack (ns)"),
    ("slow_removal", "slow: removal slack (ns)"),
    ("fast_arrival_least", "fast: release after clock, least (ns)"),
    ("fast_arrival_most", "fast: release after clock, most (ns)"),
    ("fast_spread", "fast: spread (ns)"),
    ("fast_recovery", "fast: recovery slack (ns)"),
    ("fast_removal", "fast: removal slack (ns)"),
    ("slew_most", "largest slew in the tree (ns)"),
]


def read_figures(path):
    trees = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected a tree, a figure and a value: {line.rstrip()}")
            tree, name, value = fields
            trees.setdefault(tree, {})[name] = value
    if not trees:
        sys.exit(f"{path}: no reset tree")
    return trees


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--column", action="append", required=True, metavar="LABEL=FILE",
                        help="figures of one build, written by flow/reset_report.tcl")
    args = parser.parse_args()

    columns = []
    for column in args.column:
        label, _, path = column.partition("=")
        if not path:
            sys.exit(f"--column {column}: expected LABEL=FILE")
        columns.append((label, read_figures(path)))

    trees = sorted(set().union(*(figures.keys() for _, figures in columns)))
    missing = []
    for tree in trees:
        rows = [["figure"] + [label for label, _ in columns]]
        for name, text in FIGURES:
            row = [text]
            for label, figures in columns:
                value = figures.get(tree, {}).get(name)
                if value is None:
                    missing.append(f"{tree} {name} ({label})")
                row.append(value or "missing")
            rows.append(row)
        print(f"Reset tree at {tree}\n")
        print(table(rows))
        print()
    if missing:
        sys.exit(f"{len(missing)} figures missing: " + ", ".join(missing[:10]))


if __name__ == "__main__":
    main()
