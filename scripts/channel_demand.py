#!/usr/bin/env python3
"""Routing demand of the floorplan's channels, from a routed DEF.

The channels are found from the memories' places: the west channel between
the two rows of banks 0 to 3, the south pin gap between bank 3 and bank 4,
the east channel between the top of bank 4 and the notch, and the pocket
between bank 4 and a class table on end. Across each channel the script draws cut lines and counts, on every
routing layer, the routed wires that cross each line, beside the tracks that
the line offers on that layer. A wire counts once per net and line, so a net
that crosses back counts once for each segment that crosses.

The nets that cross are sorted into classes by what they join: a memory pin
(memory), a block pin (port), a clock (clock), or neither (logic).

Usage: channel_demand.py DEF LEF [LEF ...] [--csv FILE]

Prints a table per channel. Exits with 1 if a macro, the outline or the
routed nets are missing, since the figures would then mean nothing.
"""
import argparse
import collections
import re
import sys

# Routing pitch of each layer across its preferred direction (um), the
# floorplan's tracks, and the direction of its wires.
LAYERS = {
    "Metal2": ("V", 0.48),
    "Metal3": ("H", 0.42),
    "Metal4": ("V", 0.48),
    "Metal5": ("H", 0.42),
    "TopMetal1": ("V", 2.28),
}


def die(message):
    print(f"channel_demand: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_match = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not die_match:
        die("no DIEAREA")
    points = [(float(x) / unit, float(y) / unit)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_match.group(1))]
    macros = {}
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start:end], re.M):
        name, master, x, y, orient = match.groups()
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(x) / unit, float(y) / unit
            macros[name] = (x, y, x + width, y + height)
    start = text.find("\nNETS")
    end = text.find("END NETS")
    if start < 0 or end < 0:
        die("no NETS section")
    nets = text[start:end].split("\n    - ")[1:]
    return unit, points, macros, nets, set(macros)


def parse_net(body, unit, macro_names):
    header, _, rest = body.partition("+ ROUTED")
    name = header.split()[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
    if "+ USE CLOCK" in body:
        kind = "clock"
    elif any(inst in macro_names for inst, _ in pins):
        kind = "memory"
    elif any(inst == "PIN" for inst, _ in pins):
        kind = "port"
    else:
        kind = "logic"
    segments = []
    if not rest:
        return name, kind, segments
    routing = "+ ROUTED" + rest
    for part in re.split(r"\+ ROUTED|\bNEW\b", routing):
        words = part.split()
        if not words or words[0] not in LAYERS:
            continue
        layer = words[0]
        coords = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        previous = None
        for x, y in coords:
            if previous is None:
                px, py = float(x) / unit, float(y) / unit
                previous = (px, py)
                continue
            nx = previous[0] if x == "*" else float(x) / unit
            ny = previous[1] if y == "*" else float(y) / unit
            segments.append((layer, previous[0], previous[1], nx, ny))
            previous = (nx, ny)
    return name, kind, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--csv")
    args = parser.parse_args()
    sizes = read_sizes(args.lefs)
    if not sizes:
        die("no macro sizes in the LEF files")
    unit, outline, macros, nets, macro_names = read_def(args.def_file, sizes)

    def box(pattern):
        found = [b for n, b in macros.items() if re.search(pattern, n)]
        if len(found) != 1:
            die(f"{len(found)} macros match {pattern}")
        return found[0]

    banks = [box(rf"bank{i}\b") for i in range(5)]
    table = box(r"class_table")
    xs = [p[0] for p in outline]
    ys = [p[1] for p in outline]
    if len(outline) != 6:
        die(f"the outline has {len(outline)} corners, not the L-shape's 6")
    die_x, die_y = max(xs), max(ys)
    notch_y = sorted(set(ys))[1]
    west_edge = min(b[0] for b in banks[:4])
    west_end = max(b[2] for b in banks[:4])
    south_top = max(banks[2][3], banks[3][3])
    north_bottom = min(banks[0][1], banks[1][1])
    east_top = max(banks[4][3], table[3])
    east_end = max(table[2], banks[4][2])

    # Channels: name, box, direction of the wires that run along it, cut lines
    mid = lambda a, b: (a + b) / 2
    channels = [
        ("west channel", (west_edge, south_top, west_end, north_bottom), "H",
         [("bank 0/2 column", mid(banks[0][0], banks[0][2])),
          ("between columns", mid(banks[0][2], banks[1][0])),
          ("bank 1/3 column", mid(banks[1][0], banks[1][2])),
          ("east end", west_end)]),
        ("south pin gap", (west_end, 0.0, banks[4][0], south_top), "V",
         [("near the pins", 40.0),
          ("half a bank up", mid(0.0, south_top)),
          ("mouth", south_top)]),
        ("east channel", (banks[4][0], banks[4][3], east_end, notch_y), "H",
         [("west end", banks[4][0]),
          ("bank 4 middle", mid(banks[4][0], banks[4][2])),
          ("between bank 4 and table", mid(banks[4][2], table[0])),
          ("table middle", mid(table[0], table[2]))]),
    ]
    # A table on end leaves a pocket between bank 4 and the table, which its
    # pins face.
    if table[3] - table[1] > table[2] - table[0]:
        channels.append(("table pocket", (banks[4][2], 0.0, table[0], east_top), "V",
                         [("half the table up", mid(table[1], table[3])),
                          ("table top", table[3])]))

    parsed = [parse_net(body, unit, macro_names) for body in nets]
    routed = sum(1 for _, _, s in parsed if s)
    if routed == 0:
        die("no routed nets")

    rows = []
    for channel, (cx0, cy0, cx1, cy1), direction, cuts in channels:
        width, height = cx1 - cx0, cy1 - cy0
        print(f"\n{channel}: {cx0:.1f} to {cx1:.1f} um by {cy0:.1f} to {cy1:.1f} um "
              f"({width:.1f} x {height:.1f} um), wires along it {direction}")
        for cut_name, at in cuts:
            counts = collections.Counter()
            kinds = collections.Counter()
            for net, kind, segments in parsed:
                for layer, x0, y0, x1, y1 in segments:
                    if LAYERS[layer][0] != direction:
                        continue
                    if direction == "H":
                        if y0 != y1 or not (cy0 <= y0 <= cy1):
                            continue
                        if min(x0, x1) < at < max(x0, x1):
                            counts[layer] += 1
                            kinds[kind] += 1
                    else:
                        if x0 != x1 or not (cx0 <= x0 <= cx1):
                            continue
                        if min(y0, y1) < at < max(y0, y1):
                            counts[layer] += 1
                            kinds[kind] += 1
            span = height if direction == "H" else width
            parts = []
            for layer, (layer_direction, pitch) in LAYERS.items():
                if layer_direction != direction:
                    continue
                tracks = int(span / pitch)
                used = counts[layer]
                parts.append(f"{layer} {used}/{tracks} ({100.0 * used / tracks:.0f}%)")
                rows.append((channel, cut_name, f"{at:.1f}", layer, used, tracks))
            kind_text = ", ".join(f"{k} {kinds[k]}" for k in ("memory", "port", "clock", "logic"))
            print(f"  {cut_name:26s} at {at:8.1f}: " + "; ".join(parts) + f" | {kind_text}")
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("channel,cut,at_um,layer,wires,tracks\n")
            for row in rows:
                handle.write(",".join(str(v) for v in row) + "\n")


if __name__ == "__main__":
    main()
