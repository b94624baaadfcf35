#!/usr/bin/env python3
"""Outline, pin order and pin shapes of a block's abstract LEF against an earlier release's."""

import argparse
import re
import sys


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_lef: {error}")
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"compare_lef: {path} holds no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"compare_lef: {path} gives no SIZE")

    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        shapes = []
        for port in re.finditer(r"PORT\n(.*?)END", pin_body, re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))

    outline = []
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]) and layer == "OVERLAP":
                outline.append(tuple(float(value) for value in words[1:] if value != ";"))
    if not outline:
        sys.exit(f"compare_lef: {path} has no OVERLAP outline")
    return macro.group(1), (size.group(1), size.group(2)), sorted(outline), pins


# Pins in their order along the edges, by the lower left corner of their
# first shape
def along_edges(pins, names):
    placed = [(pins[name][1][0][1][:2], name) for name in names if pins[name][1]]
    return [name for corner, name in sorted(placed)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the earlier release's LEF")
    parser.add_argument("after", help="the LEF to hold against it")
    parser.add_argument("--macro", help="the cell name that the later LEF must have (default: the earlier one's)")
    args = parser.parse_args()

    before = read_abstract(args.before)
    after = read_abstract(args.after)
    differences = []
    macro = args.macro or before[0]
    if after[0] != macro:
        differences.append(f"macro {after[0]}, not {macro}")
    if before[1] != after[1]:
        differences.append(f"size {before[1]} became {after[1]}")
    if before[2] != after[2]:
        differences.append("the OVERLAP outline differs")

    if set(before[3]) != set(after[3]):
        differences.append(f"pins only before: {sorted(set(before[3]) - set(after[3]))[:8]}, "
                           f"only after: {sorted(set(after[3]) - set(before[3]))[:8]}")
    common = set(before[3]) & set(after[3])
    if along_edges(before[3], common) != along_edges(after[3], common):
        differences.append("the pins' order along the edges differs")
    moved = [name for name in before[3] if name in after[3] and before[3][name] != after[3][name]]
    for name in moved[:10]:
        differences.append(f"pin {name}: {before[3][name]} became {after[3][name]}")
    if len(moved) > 10:
        differences.append(f"and {len(moved) - 10} more pins differ")

    shapes = sum(len(pin[1]) for pin in after[3].values())
    print(f"{args.before} against {args.after}: {len(after[3])} pins with {shapes} shapes, "
          f"size {after[1][0]} x {after[1][1]}, {len(after[2])} outline shapes")
    for line in differences:
        print(f"  {line}")
    print("LEF COMPARE " + ("FAIL" if differences else "PASS"))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
