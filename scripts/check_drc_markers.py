#!/usr/bin/env python3
"""Usage: check_drc_markers.py --gds FILE --top CELL --markers FILE
       check_drc_markers.py --make-bad OUT.gds --gds FILE --top CELL --markers FILE

Measures, in the merged layout itself, the metal at each minimum-area marker
that a DRC run on sign-off's checked layout reported (the markers file). Sign-
off checks the top with each partition cut down to a band at its edge, and
that band keeps the partition's wires but not its via cells, so a wire end
whose area the via's landing pad completes reads too small there. This check
merges every shape of the marker's layer that touches the marker, via cells
included, and fails where the merged piece is under the rule's minimum.

Markers file, one marker a line ('#' starts a comment):
    RULE LAYER/DATATYPE MIN_AREA_UM2 X1 Y1 X2 Y2
Any other line fails the check, as does a marker with no metal under it.

--make-bad writes a copy of the marker's surroundings without the via cells,
as sign-off's checked layout holds it, for the check's self-test.
"""

import argparse
import os
import sys

import klayout.db as db

WINDOW_UM = 5.0


def fail(message):
    print(f"CHECK drc_markers FAIL: {message}")
    sys.exit(1)


def read_markers(path):
    if not os.path.isfile(path):
        fail(f"no markers file at {path}")
    markers = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        try:
            if len(fields) != 7:
                raise ValueError("seven fields expected")
            layer, datatype = (int(v) for v in fields[1].split("/"))
            minimum = float(fields[2])
            box = db.DBox(*(float(v) for v in fields[3:7]))
            if box.empty() or box.area() <= 0 or minimum <= 0:
                raise ValueError("empty box or no minimum")
        except ValueError as error:
            fail(f"{path}:{number}: unparsed line ({error}): {raw.rstrip()}")
        markers.append((fields[0], layer, datatype, minimum, box))
    if not markers:
        fail(f"{path} lists no marker")
    return markers


def load(gds, top_name):
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    return layout, top


def merged_at(layout, top, layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return []
    window = box.enlarged(WINDOW_UM, WINDOW_UM)
    region = db.Region(top.begin_shapes_rec_touching(index, window.to_itype(layout.dbu)))
    region.merge()
    marker = db.Region(box.to_itype(layout.dbu))
    return [polygon for polygon in region.each() if not (db.Region(polygon) & marker).is_empty()]


def make_bad(args, markers):
    layout, top = load(args.gds, args.top)
    bad = db.Layout()
    bad.dbu = layout.dbu
    cell = bad.create_cell(args.top)
    for _, layer, datatype, _, box in markers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            fail(f"{args.gds} has no layer {layer}/{datatype}")
        target = bad.layer(layer, datatype)
        window = box.enlarged(WINDOW_UM, WINDOW_UM).to_itype(layout.dbu)
        shapes = top.begin_shapes_rec_touching(index, window)
        while not shapes.at_end():
            if not layout.cell(shapes.cell_index()).name.startswith("VIA_"):
                cell.shapes(target).insert(shapes.shape().polygon.transformed(shapes.trans()))
            shapes.next()
    bad.write(args.make_bad)
    print(f"wrote {args.make_bad} without via cells around {len(markers)} marker(s)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--markers", required=True)
    parser.add_argument("--make-bad")
    args = parser.parse_args()
    markers = read_markers(args.markers)
    if args.make_bad:
        make_bad(args, markers)
        return
    layout, top = load(args.gds, args.top)
    failed = 0
    for rule, layer, datatype, minimum, box in markers:
        pieces = merged_at(layout, top, layer, datatype, box)
        where = f"{rule} at ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"
        if not pieces:
            print(f"FAIL {where}: no {layer}/{datatype} metal under the marker")
            failed += 1
            continue
        for piece in pieces:
            area = piece.area() * layout.dbu * layout.dbu
            bbox = piece.bbox().to_dtype(layout.dbu)
            verdict = "PASS" if area >= minimum - 1e-9 else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {where}: merged piece {bbox} of {area:.4f} um2, at least {minimum}")
    if failed:
        fail(f"{failed} of {len(markers)} marker(s) under the minimum area in {args.gds}")
    print(f"CHECK drc_markers PASS: {len(markers)} marker(s), each at or over its minimum area in {args.gds}")


if __name__ == "__main__":
    main()
