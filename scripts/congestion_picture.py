#!/usr/bin/env python3
"""Congestion maps by layer from the global route's gcell figures.

Reads the CSV that scripts/congestion_map.tcl writes and the DEF of the same
stage, draws one PNG a layer (scripts/congestion_map.tcl's layers) and prints
each layer's fullest gcells. Gcells over a macro are drawn grey on the layers
that the macro blocks, since the router counts their blocked tracks as used.

Usage: congestion_picture.py CSV DEF LEF [LEF ...] --out DIR
"""
import argparse
import collections
import csv
import os
import re
import struct
import sys
import zlib

SCALE = 3


def die(message):
    print(f"congestion_picture: {message}", file=sys.stderr)
    sys.exit(1)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(ratio):
    # Dark blue up to half, then green, yellow and red at full; white over
    if ratio > 1.0:
        return (255, 255, 255)
    if ratio < 0.5:
        level = int(40 + 60 * ratio / 0.5)
        return (0, 0, level)
    step = (ratio - 0.5) / 0.5
    if step < 0.5:
        return (int(510 * step), 200, 0)
    return (255, int(200 * (1.0 - step) * 2), 0)


def macro_boxes(def_path, lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    text = open(def_path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(x) / unit, float(y) / unit
            boxes.append((name, x, y, x + width, y + height))
    if not boxes:
        die(f"no macros of {', '.join(sizes)} in {def_path}")
    outline = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not outline:
        die(f"no DIEAREA in {def_path}")
    points = [(float(x) / unit, float(y) / unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", outline.group(1))]
    return boxes, points


def inside(points, x, y):
    crossings = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y0 > y) and x < x0 + (x1 - x0) * (y - y0) / (y1 - y0):
            crossings = not crossings
    return crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv_path")
    parser.add_argument("def_path")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--blocked", default="Metal2 Metal3 Metal4", help="layers that the macros block")
    args = parser.parse_args()
    boxes, outline = macro_boxes(args.def_path, args.lefs)
    blocked = set(args.blocked.split())

    cells = collections.defaultdict(list)
    try:
        with open(args.csv_path) as handle:
            for row in csv.DictReader(handle):
                cells[row["layer"]].append(row)
    except (OSError, KeyError) as error:
        die(f"cannot read {args.csv_path}: {error}")
    if not cells:
        die(f"{args.csv_path} holds no gcells")
    os.makedirs(args.out, exist_ok=True)

    print(f"{'layer':10s} {'gcells':>7s} {'fullest':>8s}  {'at (um)':>18s} {'>90%':>6s} {'>100%':>6s}")
    for layer, rows in cells.items():
        xs = sorted({float(row["x_um"]) for row in rows})
        ys = sorted({float(row["y_um"]) for row in rows})
        column = {x: index for index, x in enumerate(xs)}
        line = {y: index for index, y in enumerate(ys)}
        width, height = len(xs) * SCALE, len(ys) * SCALE
        pixels = bytearray(width * height * 3)
        fullest, where, over_90, over_100, counted = 0.0, None, 0, 0, 0
        for row in rows:
            x, y = float(row["x_um"]), float(row["y_um"])
            centre_x, centre_y = x + float(row["width_um"]) / 2, y + float(row["height_um"]) / 2
            capacity, usage = int(row["capacity"]), int(row["usage"])
            covered = any(left < centre_x < right and bottom < centre_y < top
                          for _, left, bottom, right, top in boxes)
            if not inside(outline, centre_x, centre_y):
                rgb = (0, 0, 0)
            elif capacity == 0 or (covered and layer in blocked):
                rgb = (90, 90, 90) if covered else (0, 0, 0)
            else:
                ratio = usage / capacity
                rgb = colour(ratio)
                counted += 1
                over_90 += ratio > 0.9
                over_100 += usage > capacity
                if ratio > fullest:
                    fullest, where = ratio, (centre_x, centre_y)
            left = column[x] * SCALE
            top = (len(ys) - 1 - line[y]) * SCALE
            for dy in range(SCALE):
                start = ((top + dy) * width + left) * 3
                pixels[start:start + SCALE * 3] = bytes(rgb) * SCALE
        if not counted:
            die(f"no free gcells on {layer}")
        write_png(os.path.join(args.out, f"congestion_{layer}.png"), width, height, pixels)
        at = f"({where[0]:,.0f}, {where[1]:,.0f})" if where else "-"
        print(f"{layer:10s} {counted:7d} {100 * fullest:7.1f}%  {at:>18s} {over_90:6d} {over_100:6d}")


if __name__ == "__main__":
    main()
