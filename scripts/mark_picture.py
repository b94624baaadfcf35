"""Outline the spare groups, the spares that a metal fix used and the revision ties on the layout picture."""

import argparse
import sys

import klayout.lay as lay

COLOURS = {"spare": 0xFFFFFFFF, "used": 0xFF00E0FF, "revision": 0xFFFF2020}
GROW = {"spare": 2, "used": 5, "revision": 8}
WIDTH = {"spare": 1, "used": 2, "revision": 3}


def outline(picture, x0, y0, x1, y1, colour, width):
    for layer in range(width):
        left, right = max(x0 - layer, 0), min(x1 + layer, picture.width() - 1)
        bottom, top = max(y0 - layer, 0), min(y1 + layer, picture.height() - 1)
        for x in range(left, right + 1):
            picture.set_pixel(x, bottom, colour)
            picture.set_pixel(x, top, colour)
        for y in range(bottom, top + 1):
            picture.set_pixel(left, y, colour)
            picture.set_pixel(right, y, colour)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture")
    parser.add_argument("marks")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--expect-spares", type=int, required=True)
    parser.add_argument("--expect-used", type=int, default=0, help="spares that a metal fix used")
    args = parser.parse_args()

    picture = lay.PixelBuffer.read_png(args.picture)
    area = None
    boxes = []
    with open(args.marks) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ("area", *COLOURS):
                sys.exit(f"{args.marks}:{number}: cannot read {line.strip()!r}")
            values = [float(value) for value in fields[1:]]
            if fields[0] == "area":
                area = values
            else:
                boxes.append((fields[0], values))
    if area is None:
        sys.exit(f"{args.marks}: no area")
    spares = sum(1 for kind, _ in boxes if kind == "spare")
    revisions = sum(1 for kind, _ in boxes if kind == "revision")
    used = sum(1 for kind, _ in boxes if kind == "used")
    if spares != args.expect_spares or revisions != 1 or used != args.expect_used:
        sys.exit(f"{spares} spare groups, {used} used spares and {revisions} revision blocks, "
                 f"{args.expect_spares}, {args.expect_used} and 1 expected")

    # The picture keeps the die's aspect ratio, y upwards in the layout.
    x_scale = picture.width() / (area[2] - area[0])
    y_scale = picture.height() / (area[3] - area[1])
    order = {"spare": 0, "used": 1, "revision": 2}
    for kind, (x0, y0, x1, y1) in sorted(boxes, key=lambda box: order[box[0]]):
        grow = GROW[kind]
        left = int((x0 - area[0]) * x_scale) - grow
        right = int((x1 - area[0]) * x_scale) + grow
        top = int((area[3] - y1) * y_scale) - grow
        bottom = int((area[3] - y0) * y_scale) + grow
        outline(picture, left, top, right, bottom, COLOURS[kind], WIDTH[kind])
    picture.write_png(args.output)
    print(f"marked {spares} spare groups (white), {used} used spares (cyan) and the revision ties (red)")


if __name__ == "__main__":
    main()
