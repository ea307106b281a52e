#!/usr/bin/env python3
"""Usage: check_current_density.py [--top DIR] [--partition DIR] [--out DIR]"""

import argparse
import math
import os
import sys

from check_floorplan import fail, failures, load, note

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CURRENT_SCALE = 1.25
SHARE_PCT = 60.0
NETS = ("VDD", "VSS")
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
TILE_UM = 20.0
EPSILON_UM = 0.0015
# a via row is matched to the nearest via within this distance of both its nodes
VIA_REACH_UM = 10.0


def dc_limits(path):
    """DCCURRENTDENSITY AVERAGE of every layer in the technology LEF, in mA per um or per cut."""
    limits = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
    return limits


def tiles(box):
    x0, y0, x1, y1 = box
    for ix in range(math.floor(x0 / TILE_UM), math.floor(x1 / TILE_UM) + 1):
        for iy in range(math.floor(y0 / TILE_UM), math.floor(y1 / TILE_UM) + 1):
            yield ix, iy


def inside(point, box):
    return (box[0] - EPSILON_UM <= point[0] <= box[2] + EPSILON_UM
            and box[1] - EPSILON_UM <= point[1] <= box[3] + EPSILON_UM)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return dx + dy


class Grid:
    """The supply net's metal by layer and its vias by cut layer, in um."""

    def __init__(self, block, name):
        self.dbu = block.getDbUnitsPerMicron()
        self.shapes = {}
        self.vias = []
        self.via_tiles = {}
        self.cut_between = {}
        tech = block.getTech()
        for layer in tech.getLayers():
            if layer.getType() == "CUT" and layer.getLowerLayer() and layer.getUpperLayer():
                self.cut_between[(layer.getLowerLayer().getName(), layer.getUpperLayer().getName())] = layer.getName()
        net = block.findNet(name)
        if net is None:
            raise LookupError(f"no net {name}")
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add_shape(box.getTechLayer().getName(), self.rect(box))
        for term in net.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                        self.add_shape(box.getTechLayer().getName(), self.rect(box))
        self.index = {}
        for layer, boxes in self.shapes.items():
            for number, box in enumerate(boxes):
                for tile in tiles(box):
                    self.index.setdefault((layer, tile), []).append(number)

    def rect(self, shape):
        return (shape.xMin() / self.dbu, shape.yMin() / self.dbu, shape.xMax() / self.dbu, shape.yMax() / self.dbu)

    def add_shape(self, layer, box):
        self.shapes.setdefault(layer, []).append(box)

    def add_via(self, box):
        cuts = []
        cut_layer = None
        for shape in box.getViaBoxes([]):
            layer = shape.getTechLayer()
            if layer.getType() == "CUT":
                cut_layer = layer.getName()
                x0, y0, x1, y1 = self.rect(shape)
                cuts.append(((x0 + x1) / 2, (y0 + y1) / 2))
            else:
                self.add_shape(layer.getName(), self.rect(shape))
        if cut_layer is None:
            return
        number = len(self.vias)
        area = self.rect(box)
        self.vias.append({"layer": cut_layer, "box": area, "cuts": cuts, "rows": []})
        for tile in tiles(area):
            self.via_tiles.setdefault((cut_layer, tile), []).append(number)

    def containing(self, layer, point):
        tile = (math.floor(point[0] / TILE_UM), math.floor(point[1] / TILE_UM))
        boxes = self.shapes.get(layer, [])
        return [boxes[number] for number in self.index.get((layer, tile), []) if inside(point, boxes[number])]

    def nearest_via(self, cut_layer, bottom, top):
        reach = math.ceil(VIA_REACH_UM / TILE_UM)
        tile = (math.floor(bottom[0] / TILE_UM), math.floor(bottom[1] / TILE_UM))
        best = None
        for ix in range(tile[0] - reach, tile[0] + reach + 1):
            for iy in range(tile[1] - reach, tile[1] + reach + 1):
                for number in self.via_tiles.get((cut_layer, (ix, iy)), []):
                    box = self.vias[number]["box"]
                    gap = max(distance(bottom, box), distance(top, box))
                    if gap <= VIA_REACH_UM and (best is None or gap < best[0]):
                        best = (gap, number)
        return None if best is None else best[1]


def width_across(box, start, end):
    """Width of a shape for a current from start to end."""
    if abs(start[1] - end[1]) < EPSILON_UM:
        return box[3] - box[1]
    if abs(start[0] - end[0]) < EPSILON_UM:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def read_currents(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().strip()
        if header != HEADER:
            raise ValueError(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                rows.append((fields[0], (float(fields[1]), float(fields[2])),
                             fields[3], (float(fields[4]), float(fields[5])), abs(float(fields[6]))))
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}") from None
    if not rows:
        raise ValueError(f"{path}: no segments")
    return rows


def check_net(level, grid, rows, scale, worst, stats):
    unmatched_vias = 0
    for bottom_layer, start, top_layer, end, current in rows:
        if bottom_layer == top_layer:
            first = grid.containing(bottom_layer, start)
            second = grid.containing(bottom_layer, end)
            if not first or not second:
                stats["pin segments"] += 1
                continue
            common = [box for box in first if box in second]
            if common:
                width = max(width_across(box, start, end) for box in common)
            else:
                width = min(max(width_across(box, start, end) for box in first),
                            max(width_across(box, start, end) for box in second))
            stats["strap segments"] += 1
            density = 1000.0 * current * scale / width
            key = ("wire", bottom_layer)
            if key not in worst or density > worst[key][0]:
                worst[key] = (density, f"{level} {bottom_layer} ({start[0]:.2f}, {start[1]:.2f}) to "
                                       f"({end[0]:.2f}, {end[1]:.2f}), {width:.2f} um wide")
            continue
        pair = (bottom_layer, top_layer) if (bottom_layer, top_layer) in grid.cut_between else (top_layer, bottom_layer)
        cut_layer = grid.cut_between.get(pair)
        if cut_layer is None:
            raise ValueError(f"{level}: a via from {bottom_layer} to {top_layer} spans no single cut layer")
        lower, upper = (start, end) if pair == (bottom_layer, top_layer) else (end, start)
        number = grid.nearest_via(cut_layer, lower, upper)
        if number is None:
            unmatched_vias += 1
            continue
        grid.vias[number]["rows"].append((lower, upper, current))

    # each cut goes to the row whose nodes lie nearest, as the solver merged them
    for via in grid.vias:
        if not via["rows"]:
            continue
        counts = [0] * len(via["rows"])
        for cut in via["cuts"]:
            nearest = min(range(len(via["rows"])),
                          key=lambda k: manhattan(cut, via["rows"][k][0]) + manhattan(cut, via["rows"][k][1]))
            counts[nearest] += 1
        stats["via rows"] += len(via["rows"])
        for (lower, _, current), cuts in zip(via["rows"], counts):
            per_cut = 1000.0 * current * scale / max(1, cuts)
            key = ("via", via["layer"])
            if key not in worst or per_cut > worst[key][0]:
                x0, y0, x1, y1 = via["box"]
                worst[key] = (per_cut, f"{level} {via['layer']} at ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f}), "
                                       f"{max(1, cuts)} of {len(via['cuts'])} cuts")
        via["rows"] = []
    if unmatched_vias:
        fail(f"{level}: {unmatched_vias} via segments of the current file match no via of the layout")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "signoff", "baeza_bpa"))
    parser.add_argument("--partition", default=os.path.join(ROOT, "build", "signoff", "bpa_partition"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "physchecks", "current_density"))
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--levels", nargs="+", default=["partition", "top"])
    args = parser.parse_args()

    report = []
    if not os.path.exists(args.tech_lef):
        fail(f"{args.tech_lef} does not exist")
        finish(args, report)
    limits = dc_limits(args.tech_lef)
    note("DC limits from the technology LEF: " + ", ".join(f"{layer} {value:g}" for layer, value in limits.items()))

    for level in args.levels:
        export = getattr(args, level)
        odb_path = os.path.join(export, "layout", "final.odb")
        currents = {net: os.path.join(export, "ir", f"{net}.current.csv") for net in NETS}
        missing = [path for path in [odb_path] + list(currents.values()) if not os.path.exists(path)]
        if missing:
            for path in missing:
                fail(f"{level}: {path} does not exist")
            continue
        _, block = load(odb_path)
        worst = {}
        stats = {"strap segments": 0, "pin segments": 0, "via rows": 0}
        for net in NETS:
            try:
                grid = Grid(block, net)
                rows = read_currents(currents[net])
                check_net(f"{level} {net}", grid, rows, CURRENT_SCALE, worst, stats)
            except (LookupError, ValueError) as error:
                fail(str(error))
        note(f"{level}: {stats['strap segments']} strap segments, {stats['via rows']} via segments, "
             f"{stats['pin segments']} segments inside cell or macro pins")
        if not stats["strap segments"] or not stats["via rows"]:
            fail(f"{level}: no strap or via of the layout matches the current files")

        for kind in ("wire", "via"):
            ranked = []
            for (shape, layer), (value, where) in worst.items():
                if shape != kind:
                    continue
                if layer not in limits:
                    fail(f"{level}: the technology LEF gives {layer} no DC current limit")
                    continue
                ranked.append((100.0 * value / limits[layer], value, layer, where))
            for percent, value, layer, where in sorted(ranked, reverse=True):
                unit = "mA/um" if kind == "wire" else "mA a cut"
                line = f"{level} {layer}: {value:.4f} {unit}, {percent:.1f}% of {limits[layer]:g}, at {where}"
                note(line)
                report.append(line)
            if ranked:
                percent, _, layer, where = max(ranked)
                name = "strap" if kind == "wire" else "via"
                line = f"{level} worst {name}: {percent:.1f}% of the DC limit on {layer}"
                note(line)
                report.append(line)
                if percent >= SHARE_PCT:
                    fail(f"{level}: {name} current density is {percent:.1f}% of the DC limit, not under {SHARE_PCT:g}%, "
                         f"at {where}")
    finish(args, report)


def finish(args, report):
    os.makedirs(args.out, exist_ok=True)
    verdict = f"CHECK current_density FAIL ({len(failures)} failures)" if failures else "CHECK current_density PASS"
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(f"currents at {CURRENT_SCALE} times the workload, limit {SHARE_PCT:g}% of the DC limit\n\n")
        handle.write("\n".join(report + [""] + ["FAIL " + message for message in failures] + [verdict, ""]))
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
