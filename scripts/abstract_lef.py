#!/usr/bin/env python3
"""Rewrite the router's abstract LEF of an L-shaped block for the chip.

The outline goes in as a polygon on the OVERLAP layer, and each obstruction
layer gets the outline less the pin shapes on that layer. A signal pin's cut
is drawn out to the nearest outline edge, so that the chip's router reaches a
pin that stops short of the edge. Supply pins are cut as drawn. Pins and
everything else of the macro are copied from the router's LEF unchanged.

    abstract_lef.py --lef ROUTER.lef --def FINAL.def --layers "Metal1 ..." -o OUT.lef
"""

import argparse
import re
import sys

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}


class InputError(Exception):
    pass


def read_def(path):
    """Return the DEF's units, die outline (points) and {pin: (use, [(layer, box)])}."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        raise InputError(f"{path}: no UNITS, DIEAREA or PINS section")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    shapes = {}
    for entry in re.split(r"^\s*-\s+", pins.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        use = use.group(1) if use else "SIGNAL"
        boxes = []
        # One PORT a stretch: its layers, then where it is placed
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                raise InputError(f"{path}: pin {name} is not placed")
            x, y = int(place.group(1)), int(place.group(2))
            a, b, c, d = ORIENTATIONS[place.group(3)]
            if "POLYGON" in port:
                raise InputError(f"{path}: pin {name} has a polygon, which this script does not cut")
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)[^(+]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [(a * int(px) + b * int(py), c * int(px) + d * int(py)) for px, py in ((x0, y0), (x1, y1))]
                xs = sorted(px + x for px, _ in corners)
                ys = sorted(py + y for _, py in corners)
                boxes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
        if not boxes:
            raise InputError(f"{path}: pin {name} has no shape")
        shapes[name] = (use, boxes)
    return int(units.group(1)), points, shapes


def read_lef(path, units):
    """Return the lines of the LEF, the macro's bounds in them and {pin: [(layer, box)]}."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    macros = [index for index, line in enumerate(lines) if re.match(r"\s*MACRO\s+\S+", line)]
    if len(macros) != 1:
        raise InputError(f"{path}: {len(macros)} macros, expected one")
    name = lines[macros[0]].split()[1]
    end = next((index for index in range(macros[0], len(lines)) if re.match(rf"\s*END\s+{re.escape(name)}\s*$", lines[index])), None)
    if end is None:
        raise InputError(f"{path}: macro {name} has no END")

    pins = {}
    pin = layer = None
    size = None
    for line in lines[macros[0]:end]:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            values = [round(float(word) * units) for word in words[-4:]]
            pins[pin].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3]))))
    return lines, name, macros[0], end, size, pins


def edges_of(points):
    return [(points[index], points[(index + 1) % len(points)]) for index in range(len(points))]


def inside(points, x, y):
    """Point in polygon by crossings, for a point off the edges."""
    count = 0
    for (x0, y0), (x1, y1) in edges_of(points):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            count += 1
    return count % 2 == 1


def reach_edge(box, points):
    """The box drawn out to the nearest outline edge that faces it, and the gap it bridged."""
    x0, y0, x1, y1 = box
    best = None
    for (ax, ay), (bx, by) in edges_of(points):
        if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            gap = ax - x1 if ax >= x1 else x0 - ax if ax <= x0 else 0
            grown = (min(x0, ax), y0, max(x1, ax), y1)
        elif ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            gap = ay - y1 if ay >= y1 else y0 - ay if ay <= y0 else 0
            grown = (x0, min(y0, ay), x1, max(y1, ay))
        else:
            continue
        if best is None or gap < best[1]:
            best = (grown, gap)
    return best


def band_rectangles(outline, holes):
    """Cover the rectilinear outline less the holes with rectangles, band by band in y.

    A rectangle stays open while the bands above it keep the same x span, so
    the count follows the number of distinct spans rather than of bands.
    """
    ys = sorted({y for _, y in outline} | {y for box in holes for y in (box[1], box[3])})
    vertical = [(ax, min(ay, by), max(ay, by)) for (ax, ay), (bx, by) in edges_of(outline) if ax == bx]
    done = []
    open_spans = {}
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in vertical if y0 < middle < y1)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        for hole in holes:
            if hole[1] < middle < hole[3]:
                cut = []
                for start, end in spans:
                    if hole[2] <= start or hole[0] >= end:
                        cut.append((start, end))
                        continue
                    if start < hole[0]:
                        cut.append((start, hole[0]))
                    if hole[2] < end:
                        cut.append((hole[2], end))
                spans = cut
        spans = set(spans)
        for span in list(open_spans):
            if span not in spans:
                done.append((span[0], open_spans.pop(span), span[1], low))
        for span in spans:
            open_spans.setdefault(span, low)
    top = ys[-1] if ys else 0
    done.extend((span[0], start, span[1], top) for span, start in open_spans.items())
    return sorted(done, key=lambda box: (box[1], box[0]))


def cover(outline, holes):
    """Rectangles of the outline less the holes, swept along whichever axis gives fewer."""
    along_y = band_rectangles(outline, holes)
    flipped = band_rectangles([(y, x) for x, y in outline], [(y0, x0, y1, x1) for x0, y0, x1, y1 in holes])
    along_x = [(x0, y0, x1, y1) for y0, x0, y1, x1 in flipped]
    return along_y if len(along_y) <= len(along_x) else along_x


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same database")
    parser.add_argument("--layers", required=True, help="obstruction layers, bottom up")
    parser.add_argument("--reach", type=float, default=1.0,
                        help="farthest a signal pin may stand from the outline, in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    layers = args.layers.split()

    try:
        units, outline, def_pins = read_def(args.def_file)
        lines, macro, start, end, size, lef_pins = read_lef(args.lef, units)
        xs = [x for x, _ in outline]
        ys = [y for _, y in outline]
        if min(xs) != 0 or min(ys) != 0:
            raise InputError(f"{args.def_file}: the die starts at ({min(xs)}, {min(ys)}), not at the origin")
        if size != (max(xs), max(ys)):
            raise InputError(f"{args.lef}: SIZE {size} is not the die's bounding box ({max(xs)}, {max(ys)})")
        if any(ax != bx and ay != by for (ax, ay), (bx, by) in edges_of(outline)):
            raise InputError(f"{args.def_file}: the die is not rectilinear")
        if sorted(def_pins) != sorted(lef_pins):
            missing = sorted(set(def_pins) ^ set(lef_pins))
            raise InputError(f"the LEF and DEF differ in {len(missing)} pins: {' '.join(missing[:8])}")

        holes = {layer: [] for layer in layers}
        gaps = 0
        for name, (use, boxes) in sorted(def_pins.items()):
            for layer, box in boxes:
                if (layer, box) not in lef_pins[name]:
                    raise InputError(f"pin {name}: the LEF has no {layer} shape at {box}")
                if layer not in holes:
                    raise InputError(f"pin {name} is on {layer}, which is not an obstruction layer")
                if not inside(outline, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2):
                    raise InputError(f"pin {name} lies outside the die")
                if use in ("POWER", "GROUND"):
                    holes[layer].append(box)
                    continue
                found = reach_edge(box, outline)
                if found is None or found[1] > args.reach * units:
                    raise InputError(f"pin {name} stands more than {args.reach} um from the outline")
                holes[layer].append(found[0])
                gaps += found[1] > 0
    except (InputError, OSError) as error:
        print(f"abstract_lef: {error}", file=sys.stderr)
        return 1

    obstructions = ["  OBS", "    LAYER OVERLAP ;",
                    "      POLYGON " + " ".join(f"{microns(x, units)} {microns(y, units)}" for x, y in outline) + " ;"]
    counts = []
    for layer in layers:
        rectangles = cover(outline, holes[layer])
        counts.append(f"{layer} {len(rectangles)}")
        obstructions.append(f"    LAYER {layer} ;")
        obstructions.extend("      RECT " + " ".join(microns(value, units) for value in box) + " ;"
                            for box in rectangles)
    obstructions.append("  END")

    # The router's OBS block goes; comments ahead of VERSION go with it.
    body = []
    skipping = False
    for line in lines[start:end]:
        if re.match(r"\s*OBS\s*$", line):
            skipping = True
        elif skipping and re.match(r"\s*END\s*$", line):
            skipping = False
        elif not skipping:
            body.append(line)
    head = [line for line in lines[:start] if not line.lstrip().startswith("#")]
    with open(args.output, "w") as handle:
        handle.write("\n".join(head + body + obstructions + lines[end:]) + "\n")

    print(f"abstract_lef: {args.output}: {len(def_pins)} pins, {gaps} cut out to the edge across a gap, "
          f"obstruction rectangles {', '.join(counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
