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


# Pins in their order along each edge, by the lower left corner of their
# first shape. A pin that touches no outer edge stands on the notch's inner
# edges, on a horizontal layer facing east or a vertical one facing north.
def along_edges(pins, names, size):
    width, height = (float(value) for value in size)
    edges = {}
    for name in names:
        if not pins[name][1]:
            continue
        layer, (x0, y0, x1, y1) = pins[name][1][0]
        if x0 == 0:
            edge, key = "west", y0
        elif y0 == 0:
            edge, key = "south", x0
        elif x1 == width:
            edge, key = "east", y0
        elif x1 - x0 > y1 - y0:
            edge, key = "notch facing east", y0
        else:
            edge, key = "notch facing north", x0
        edges.setdefault(edge, []).append((key, name))
    return {edge: [name for key, name in sorted(placed)] for edge, placed in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the earlier release's LEF")
    parser.add_argument("after", help="the LEF to hold against it")
    parser.add_argument("--macro", help="the cell name that the later LEF must have (default: the earlier one's)")
    parser.add_argument("--order", action="store_true",
                        help="hold only the pins, their edges and their order along each edge, for a new outline")
    args = parser.parse_args()

    before = read_abstract(args.before)
    after = read_abstract(args.after)
    differences = []
    macro = args.macro or before[0]
    if after[0] != macro:
        differences.append(f"macro {after[0]}, not {macro}")
    if before[1] != after[1] and not args.order:
        differences.append(f"size {before[1]} became {after[1]}")
    if before[2] != after[2] and not args.order:
        differences.append("the OVERLAP outline differs")

    if set(before[3]) != set(after[3]):
        differences.append(f"pins only before: {sorted(set(before[3]) - set(after[3]))[:8]}, "
                           f"only after: {sorted(set(after[3]) - set(before[3]))[:8]}")
    common = set(before[3]) & set(after[3])
    if args.order:
        # Supply pins are the grid's straps, which follow the outline.
        supplies = set()
        for path in (args.before, args.after):
            supplies |= set(re.findall(r"^  PIN (\S+)\n(?:(?!^  END).)*?USE (?:POWER|GROUND) ;", open(path).read(), re.S | re.M))
        common -= supplies
    edges_before = along_edges(before[3], common, before[1])
    edges_after = along_edges(after[3], common, after[1])
    for edge in sorted(set(edges_before) | set(edges_after)):
        if edges_before.get(edge) != edges_after.get(edge):
            differences.append(f"the pins' order along the {edge} edge differs "
                               f"({len(edges_before.get(edge, []))} pins before, {len(edges_after.get(edge, []))} after)")
    if args.order:
        changed = [name for name in common if before[3][name][0] != after[3][name][0]
                   or [shape[0] for shape in before[3][name][1]] != [shape[0] for shape in after[3][name][1]]]
        if changed:
            differences.append(f"pins with a new direction or layer: {sorted(changed)[:8]}")
        counts = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(edges_after.items()))
        print(f"pins along each edge: {counts}")
    moved = [] if args.order else [name for name in before[3] if name in after[3] and before[3][name] != after[3][name]]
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
