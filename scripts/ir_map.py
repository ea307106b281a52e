#!/usr/bin/env python3
"""Usage: ir_map.py --flat-ir DIR --out PNG [--width PIXELS]

Draws the flat static drop that scripts/flat_ir.py solved, one panel a rail
(VDD left, VSS right), each pixel the largest drop of the grid's nodes under
it, on every layer. The colour runs from dark blue at no drop through green
and yellow to red at the drop limit of flat_ir.py; a pixel with no node
stays white. The PNG is written with zlib alone, so no plotting package is
needed.
"""

import argparse
import os
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_ir

RAILS = ("VDD", "VSS")
GAP = 8


def colour(fraction):
    """Dark blue, blue, green, yellow, red at 0, 0.25, 0.5, 0.75, 1 of the limit."""
    stops = numpy.array([[0, 0, 96], [0, 64, 255], [0, 200, 80], [255, 220, 0], [220, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def panel(path, width, height, box):
    data = numpy.load(path)
    x, y, drop = data["x"], data["y"], data["drop"]
    keep = numpy.isfinite(drop)
    x, y, drop = x[keep], y[keep], drop[keep]
    x0, y0, x1, y1 = box
    column = ((x - x0) * (width - 1) // max(x1 - x0, 1)).clip(0, width - 1)
    row = ((y1 - y) * (height - 1) // max(y1 - y0, 1)).clip(0, height - 1)
    worst = numpy.full(width * height, -1.0)
    numpy.maximum.at(worst, row * width + column, drop)
    worst = worst.reshape(height, width)
    image = colour(worst / (flat_ir.DROP_LIMIT_PCT / 100.0 * flat_ir.SUPPLY_V))
    image[worst < 0] = 255
    return image, float(drop.max())


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat-ir", required=True, help="output folder of flat_ir.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=360, help="pixels across each rail's panel")
    args = parser.parse_args()

    paths = [os.path.join(args.flat_ir, f"drop_{rail}.npz") for rail in RAILS]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        print("FAIL missing " + ", ".join(missing))
        sys.exit(1)
    boxes = []
    for path in paths:
        data = numpy.load(path)
        boxes.append((int(data["x"].min()), int(data["y"].min()), int(data["x"].max()), int(data["y"].max())))
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    height = max(1, round(args.width * (box[3] - box[1]) / max(box[2] - box[0], 1)))
    panels = []
    for rail, path in zip(RAILS, paths):
        image, worst = panel(path, args.width, height, box)
        panels.append(image)
        print(f"{rail}: worst drop {1000 * worst:.2f} mV, {100 * worst / flat_ir.SUPPLY_V:.3f}% of "
              f"{flat_ir.SUPPLY_V:g} V; full colour scale {flat_ir.DROP_LIMIT_PCT:g}%")
    spacer = numpy.full((height, GAP, 3), 255, dtype=numpy.uint8)
    write_png(args.out, numpy.concatenate([panels[0], spacer, panels[1]], axis=1))
    print(f"wrote {args.out}, {2 * args.width + GAP} by {height} pixels, die box "
          f"({box[0] / 1000:.1f}, {box[1] / 1000:.1f}) to ({box[2] / 1000:.1f}, {box[3] / 1000:.1f}) um")


if __name__ == "__main__":
    main()
