#!/usr/bin/env python3
"""Usage: flat_ir.py [--top-def DEF] [--partition-def DEF] [--top DIR] [--partition DIR] [--config TOML] [--out DIR]"""

import argparse
import collections
import heapq
import math
import os
import re
import sys
import tomllib

import numpy

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
NETS = ("VDD", "VSS")
PARTITION = "bpa_partition"
SUPPLY_V = 1.2
DROP_LIMIT_PCT = 1.6
CURRENT_SCALE = 1.25
SHARE_PCT = 60.0
TAP_UM = 30.0
MAX_ITERATIONS = 200000
TOLERANCE = 1e-12
# a solution whose node currents miss Kirchhoff's law by more than this share of the total is rejected
KCL_TOLERANCE = 1e-6
TILE = 100000
COORDINATE_BITS = 23

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("     " + message)


class InputError(Exception):
    pass


# technology and cell views

def read_tech(path):
    """Routing and cut layers in order, with resistance, DC limit and the LEF's own vias."""
    layers = collections.OrderedDict()
    vias = {}
    layer = None
    via = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if via is not None:
                if words[0] == "END" and words[1:2] == [via["name"]]:
                    vias[via["name"]] = via
                    via = None
                elif words[0] == "LAYER":
                    via["layers"].append(words[1])
                    via["current"] = words[1]
                elif words[0] == "RECT" and via["current"] in layers and layers[via["current"]]["type"] == "CUT":
                    via["cuts"] += 1
                elif words[0] == "RESISTANCE":
                    via["resistance"] = float(words[1])
                continue
            if layer is not None:
                if words[0] == "END" and words[1:2] == [layer["name"]]:
                    layers[layer["name"]] = layer
                    layer = None
                elif words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[:2] == ["RESISTANCE", "RPERSQ"]:
                    layer["ohms"] = float(words[2])
                elif words[0] == "RESISTANCE" and len(words) == 2:
                    layer["ohms"] = float(words[1])
                elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                    layer["limit"] = float(words[2])
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "ohms": None, "limit": None}
            elif words[0] == "VIA" and len(words) >= 2:
                via = {"name": words[1], "layers": [], "current": None, "cuts": 0, "resistance": None}
    stack = [name for name, value in layers.items() if value["type"] in ("ROUTING", "CUT")]
    metals = [name for name in stack if layers[name]["type"] == "ROUTING"]
    for name in stack:
        if layers[name]["ohms"] is None:
            raise InputError(f"{path}: layer {name} has no resistance")
    definitions = {}
    for name, value in vias.items():
        cut = [layer for layer in value["layers"] if layers.get(layer, {}).get("type") == "CUT"]
        metal = [layer for layer in value["layers"] if layers.get(layer, {}).get("type") == "ROUTING"]
        if len(cut) != 1 or len(metal) != 2 or not value["cuts"]:
            continue
        definitions[name] = make_via(layers, metal, cut[0], value["cuts"], value["resistance"])
    return layers, metals, definitions


def make_via(layers, metals, cut, cuts, resistance=None):
    order = list(layers)
    bottom, top = sorted(metals, key=order.index)
    if not order.index(bottom) < order.index(cut) < order.index(top):
        raise InputError(f"cut {cut} does not lie between {bottom} and {top}")
    ohms = resistance if resistance is not None else layers[cut]["ohms"] / cuts
    return {"bottom": bottom, "cut": cut, "top": top, "cuts": cuts, "ohms": ohms}


def read_macros(paths):
    """Size and supply pin rectangles, in DBU of 1000 a micron, of every MACRO in the LEFs."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}, "supply": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    macro["supply"].add(pin)
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT":
                    corners = [round(float(word) * 1000) for word in words[1:5]]
                    macro["pins"][pin].append((layer, tuple(corners)))
                elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    for macro in macros.values():
        macro["pins"] = {name: shapes for name, shapes in macro["pins"].items() if name in macro["supply"]}
    return macros


# DEF

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_def(path, layers, tech_vias):
    """Die, components and the routing of both supply nets."""
    design = {"path": path, "die": None, "components": [], "vias": dict(tech_vias), "nets": {}}
    section = None
    statement = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y, _ in POINT.findall(stripped)]
                    design["die"] = (points[0][0], points[0][1], points[1][0], points[1][1])
                elif stripped.startswith("UNITS DISTANCE MICRONS") and stripped.split()[3] != "1000":
                    raise InputError(f"{path}:{number}: units of {stripped.split()[3]} a micron, not 1000")
                elif re.match(r"(VIAS|COMPONENTS|SPECIALNETS)\s+\d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                if statement:
                    raise InputError(f"{path}:{start}: statement not closed before END {section}")
                if section == "SPECIALNETS":
                    break
                section = None
                continue
            if not statement:
                start = number
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "VIAS":
                parse_def_via(text, design, layers, f"{path}:{start}")
            elif section == "COMPONENTS":
                parse_component(text, design, f"{path}:{start}")
            else:
                parse_special_net(text, design, f"{path}:{start}")
    if design["die"] is None:
        raise InputError(f"{path}: no DIEAREA")
    for net in NETS:
        if net not in design["nets"]:
            raise InputError(f"{path}: no special net {net}")
    return design


def parse_def_via(text, design, layers, where):
    name = text.split()[1]
    rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if rule:
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        bottom, cut, top = rule.groups()
        design["vias"][name] = make_via(layers, [bottom, top], cut, cuts)
        return
    rects = re.findall(r"\+ RECT (\S+)", text)
    if not rects:
        raise InputError(f"{where}: cannot read via {name}")
    cut = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
    metal = sorted({layer for layer in rects if layers.get(layer, {}).get("type") == "ROUTING"})
    if len(set(cut)) != 1 or len(metal) != 2:
        raise InputError(f"{where}: via {name} does not join two routing layers through one cut layer")
    design["vias"][name] = make_via(layers, metal, cut[0], len(cut))


def parse_component(text, design, where):
    words = text.split()
    placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
    if words[0] != "-" or len(words) < 3:
        raise InputError(f"{where}: cannot read component {text[:80]!r}")
    location = None
    if placed:
        location = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
    design["components"].append((words[1].replace("\\", ""), words[2], location))


def parse_special_net(text, design, where):
    head = re.match(r"-\s+(\S+)(.*)", text)
    if not head:
        raise InputError(f"{where}: cannot read special net {text[:80]!r}")
    name = head.group(1)
    if name not in NETS:
        return
    body = head.group(2)
    first = re.search(r"\+\s*(ROUTED|FIXED|COVER|SHIELD)\b|\+\s*RECT\b|\+\s*POLYGON\b", body)
    connections = body if first is None else body[:first.start()]
    pins = set(re.findall(r"\(\s*\*\s+(\S+)\s*\)", connections))
    net = {"pins": pins, "wires": [], "vias": []}
    design["nets"][name] = net
    if first is None:
        return
    wiring = body[first.start():]
    for clause in re.split(r"(?=\+\s*(?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|USE|SOURCE|WEIGHT|"
                           r"ORIGINAL|PATTERN|ESTCAP|VOLTAGE|FIXEDBUMP|PROPERTY)\b)", wiring):
        clause = clause.strip()
        if not clause or clause == ";":
            continue
        keyword = clause.split()[1] if clause.startswith("+ ") else clause[1:].split()[0]
        if keyword in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY"):
            continue
        if keyword == "RECT":
            rect = re.match(r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?" + POINT.pattern + r"\s*" + POINT.pattern,
                            clause)
            if not rect:
                raise InputError(f"{where}: cannot read {clause[:80]!r} of {name}")
            corners = [int(rect.group(k)) for k in (2, 3, 5, 6)]
            net["wires"].append((rect.group(1), min(corners[0], corners[2]), min(corners[1], corners[3]),
                                 max(corners[0], corners[2]), max(corners[1], corners[3])))
            continue
        if keyword not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            raise InputError(f"{where}: {keyword} shapes of {name} are not read")
        paths = re.split(r"\bNEW\b", re.sub(r"^\+\s*\w+(\s+\S+)?", lambda m: m.group(0) if keyword != "SHIELD" else
                                           "+ SHIELD", clause, count=1)[len("+ ") + len(keyword):])
        for path in paths:
            read_path(path.strip().rstrip(";").strip(), name, net, design, where)


PATH_HEAD = re.compile(r"(\S+)\s+(\d+)((?:\s*\+\s*(?:SHAPE|MASK)\s+\S+)*)\s*(.*)")
PATH_ITEM = re.compile(r"\s*(?:" + POINT.pattern + r"|(DO)\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(-?\d+)\s+(-?\d+)|(\S+))")


def read_path(path, name, net, design, where):
    if not path:
        return
    head = PATH_HEAD.match(path)
    if not head:
        raise InputError(f"{where}: cannot read path {path[:80]!r} of {name}")
    layer, width, rest = head.group(1), int(head.group(2)), head.group(4)
    if "STYLE" in head.group(3) or "+ STYLE" in rest:
        raise InputError(f"{where}: styled paths of {name} are not read")
    point = None
    last_via = None
    position = 0
    while position < len(rest):
        item = PATH_ITEM.match(rest, position)
        if item is None or item.end() == position:
            raise InputError(f"{where}: cannot read {rest[position:position + 60]!r} in a path of {name}")
        position = item.end()
        if item.group(1) is not None:
            x = point[0] if item.group(1) == "*" else int(item.group(1))
            y = point[1] if item.group(2) == "*" else int(item.group(2))
            if item.group(3) is not None and int(item.group(3)) != 0:
                raise InputError(f"{where}: extended path ends of {name} are not read")
            if point is not None and last_via is None:
                add_segment(net, layer, width, point, (x, y), where)
            point = (x, y)
            last_via = None
        elif item.group(4) == "DO":
            columns, rows, dx, dy = (int(item.group(k)) for k in range(5, 9))
            for column in range(columns):
                for row in range(rows):
                    if column or row:
                        net["vias"].append((last_via, point[0] + column * dx, point[1] + row * dy))
        else:
            via = item.group(9)
            if via not in design["vias"]:
                raise InputError(f"{where}: unknown via {via} in {name}")
            if point is None:
                raise InputError(f"{where}: via {via} of {name} has no point")
            net["vias"].append((via, point[0], point[1]))
            definition = design["vias"][via]
            layer = definition["top"] if layer == definition["bottom"] else definition["bottom"]
            last_via = via


def add_segment(net, layer, width, start, end, where):
    if start[0] != end[0] and start[1] != end[1]:
        raise InputError(f"{where}: diagonal {layer} wire from {start} to {end}")
    half = width // 2
    if start[1] == end[1]:
        net["wires"].append((layer, min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half))
    else:
        net["wires"].append((layer, start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1])))


# placement

def transform(orient, size, location):
    """Maps a point of a master to the die, for a placement at location in orient."""
    width, height = size
    x0, y0 = location
    table = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "E": lambda x, y: (y, width - x), "W": lambda x, y: (height - y, x),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (height - y, width - x),
    }
    if orient not in table:
        raise InputError(f"unknown orientation {orient}")
    mapping = table[orient]

    def point(x, y):
        px, py = mapping(x, y)
        return px + x0, py + y0

    def rect(x0_, y0_, x1_, y1_):
        ax, ay = point(x0_, y0_)
        bx, by = point(x1_, y1_)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)

    return point, rect


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or header[-1:] != ["total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = float(fields[-1])
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: cannot read {line.strip()!r}") from None
    if not power:
        raise InputError(f"{path}: no instances")
    return power


class Level:
    """The shapes of one net from one level, placed on the die."""

    def __init__(self, owner, design, net, point, rect):
        self.owner = owner
        self.design = design
        self.net = design["nets"][net]
        self.point = point
        self.rect = rect


def gather(net, top, partition, macros, top_power, partition_power, layers):
    """Wires, vias and loads of one net over the die, each with its owner."""
    wires, vias, loads = [], [], []
    owners = ["top"]
    levels = [Level(0, top, net, *transform("N", (0, 0), (0, 0)))]
    part_size = (partition["die"][2] - partition["die"][0], partition["die"][3] - partition["die"][1])
    placements = []
    for name, master, location in top["components"]:
        if master != PARTITION:
            continue
        if location is None:
            raise InputError(f"{name} is not placed")
        point, rect = transform(location[2], part_size, location[:2])
        owners.append(name)
        placements.append((name, rect(0, 0, *part_size)))
        levels.append(Level(len(owners) - 1, partition, net, point, rect))
    if len(placements) != 4:
        raise InputError(f"the top places {len(placements)} copies of {PARTITION}, not 4")

    for level in levels:
        for layer, x0, y0, x1, y1 in level.net["wires"]:
            wires.append((layer, *level.rect(x0, y0, x1, y1), level.owner, "wire"))
        for via, x, y in level.net["vias"]:
            vias.append((level.design["vias"][via], *level.point(x, y), level.owner))

    missing = collections.Counter()
    unplaced = []
    for level in levels:
        design = level.design
        power = top_power if level.owner == 0 else partition_power
        prefix = "" if level.owner == 0 else owners[level.owner] + "/"
        pins = level.net["pins"]
        for name, master, location in design["components"]:
            watts = power.get(name)
            if master == PARTITION or not watts:
                continue
            if master not in macros:
                missing[master] += 1
                continue
            if location is None:
                unplaced.append(prefix + name)
                continue
            view = macros[master]
            point, rect = transform(location[2], view["size"], location[:2])
            shapes = [(layer, box) for pin, pin_shapes in view["pins"].items() if pin in pins
                      for layer, box in pin_shapes]
            if not shapes:
                raise InputError(f"{prefix}{name} ({master}) has no supply pin on {net}")
            current = watts / SUPPLY_V
            if view["size"][1] <= 4000:
                # a standard cell draws at its centre on the rail of its own supply pin
                layer, box = max(shapes, key=lambda shape: shape[1][2] - shape[1][0])
                x = (box[0] + box[2]) // 2
                cx, cy = level.point(*point(view["size"][0] // 2, (box[1] + box[3]) // 2))
                _, y = level.point(*point(x, (box[1] + box[3]) // 2))
                loads.append((layer, cx, y, current, prefix + name, "cell"))
            else:
                placed = [(layer, *level.rect(*rect(*box))) for layer, box in shapes]
                for layer, x0, y0, x1, y1 in placed:
                    wires.append((layer, x0, y0, x1, y1, level.owner, "pin"))
                loads.append((placed, None, None, current, prefix + name, "macro"))
    if missing:
        raise InputError("no LEF view for " + ", ".join(f"{master} ({count})" for master, count in missing.items()))
    if unplaced:
        raise InputError(f"{len(unplaced)} instances with power are not placed, e.g. {unplaced[0]}")
    return wires, vias, loads, owners, placements


# network

class Network:
    def __init__(self, layers, metals):
        self.layers = layers
        self.layer_index = {name: index for index, name in enumerate(layers)}
        self.layer_names = list(layers)
        self.metals = metals

    def key(self, layer, x, y):
        return (numpy.asarray(layer, dtype=numpy.int64) << (2 * COORDINATE_BITS)) | \
            (numpy.asarray(x, dtype=numpy.int64) << COORDINATE_BITS) | numpy.asarray(y, dtype=numpy.int64)

    def build(self, wires, vias, loads, taps):
        layer_index = self.layer_index
        wire_layer = numpy.array([layer_index[wire[0]] for wire in wires], dtype=numpy.int64)
        wire_box = numpy.array([wire[1:5] for wire in wires], dtype=numpy.int64).reshape(-1, 4)
        wire_owner = numpy.array([wire[5] for wire in wires], dtype=numpy.int64)
        wire_pin = numpy.array([wire[6] == "pin" for wire in wires], dtype=bool)
        if wire_box.size and (wire_box.min() < 0 or wire_box.max() >= 1 << COORDINATE_BITS):
            raise InputError("a supply shape lies outside the coordinate range of the model")

        # points that become nodes
        point_layer, point_x, point_y = [], [], []
        via_bottom = numpy.array([layer_index[via[0]["bottom"]] for via in vias], dtype=numpy.int64)
        via_top = numpy.array([layer_index[via[0]["top"]] for via in vias], dtype=numpy.int64)
        via_x = numpy.array([via[1] for via in vias], dtype=numpy.int64)
        via_y = numpy.array([via[2] for via in vias], dtype=numpy.int64)
        for layer in (via_bottom, via_top):
            point_layer.append(layer)
            point_x.append(via_x)
            point_y.append(via_y)
        cell_loads = [load for load in loads if load[5] == "cell"]
        point_layer.append(numpy.array([layer_index[load[0]] for load in cell_loads], dtype=numpy.int64))
        point_x.append(numpy.array([load[1] for load in cell_loads], dtype=numpy.int64))
        point_y.append(numpy.array([load[2] for load in cell_loads], dtype=numpy.int64))
        crossing = self.crossings(wire_layer, wire_box)
        point_layer.append(crossing[:, 0])
        point_x.append(crossing[:, 1])
        point_y.append(crossing[:, 2])
        tap_points = []
        for tap_layer, box in taps:
            inside = numpy.nonzero((wire_layer == layer_index[tap_layer]) & (wire_box[:, 0] <= box[2]) &
                                   (wire_box[:, 2] >= box[0]) & (wire_box[:, 1] <= box[3]) & (wire_box[:, 3] >= box[1]))[0]
            points = []
            for number in inside:
                x0, y0 = max(wire_box[number, 0], box[0]), max(wire_box[number, 1], box[1])
                x1, y1 = min(wire_box[number, 2], box[2]), min(wire_box[number, 3], box[3])
                cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
                points += [(cx, cy), (x0, cy), (x1, cy), (cx, y0), (cx, y1)]
            tap_points.append(points)
            for x, y in points:
                point_layer.append(numpy.array([layer_index[tap_layer]]))
                point_x.append(numpy.array([x]))
                point_y.append(numpy.array([y]))
        keys = self.key(numpy.concatenate(point_layer), numpy.concatenate(point_x), numpy.concatenate(point_y))
        keys = numpy.unique(keys)
        self.keys = keys
        count = len(keys)
        self.node_layer = keys >> (2 * COORDINATE_BITS)
        self.node_x = (keys >> COORDINATE_BITS) & ((1 << COORDINATE_BITS) - 1)
        self.node_y = keys & ((1 << COORDINATE_BITS) - 1)

        def node(layer, x, y):
            return numpy.searchsorted(keys, self.key(layer, x, y))

        # via resistors
        edge_a, edge_b, edge_ohms, edge_kind, edge_info = [], [], [], [], []
        via_ohms = numpy.array([via[0]["ohms"] for via in vias])
        edge_a.append(node(via_bottom, via_x, via_y))
        edge_b.append(node(via_top, via_x, via_y))
        edge_ohms.append(via_ohms)
        edge_kind.append(numpy.ones(len(vias), dtype=numpy.int8))
        self.via_cut = numpy.array([layer_index[via[0]["cut"]] for via in vias], dtype=numpy.int64)
        self.via_cuts = numpy.array([via[0]["cuts"] for via in vias], dtype=numpy.int64)
        self.via_owner = numpy.array([via[3] for via in vias], dtype=numpy.int64)
        edge_info.append(numpy.arange(len(vias)))

        # wire resistors between neighbouring nodes along each wire
        parent = numpy.arange(count)
        segment = {"a": [], "b": [], "ohms": [], "wire": [], "lo": [], "hi": []}
        by_layer = {}
        for layer in numpy.unique(self.node_layer):
            members = numpy.nonzero(self.node_layer == layer)[0]
            by_x = members[numpy.argsort(self.node_x[members], kind="stable")]
            by_y = members[numpy.argsort(self.node_y[members], kind="stable")]
            by_layer[int(layer)] = (by_x, self.node_x[by_x], by_y, self.node_y[by_y])
        layer_ohms = numpy.array([self.layers[name]["ohms"] for name in self.layer_names])
        self.wire_nodes = numpy.zeros(len(wires), dtype=numpy.int64)
        for number in range(len(wires)):
            layer = int(wire_layer[number])
            if layer not in by_layer:
                continue
            x0, y0, x1, y1 = wire_box[number]
            by_x, xs, by_y, ys = by_layer[layer]
            horizontal = x1 - x0 >= y1 - y0
            if horizontal:
                low, high = numpy.searchsorted(ys, y0, "left"), numpy.searchsorted(ys, y1, "right")
                members = by_y[low:high]
                members = members[(self.node_x[members] >= x0) & (self.node_x[members] <= x1)]
                along = self.node_x[members]
                width = y1 - y0
            else:
                low, high = numpy.searchsorted(xs, x0, "left"), numpy.searchsorted(xs, x1, "right")
                members = by_x[low:high]
                members = members[(self.node_y[members] >= y0) & (self.node_y[members] <= y1)]
                along = self.node_y[members]
                width = x1 - x0
            self.wire_nodes[number] = len(members)
            if len(members) < 2 or width <= 0:
                continue
            order = numpy.argsort(along, kind="stable")
            members, along = members[order], along[order]
            same = numpy.nonzero(numpy.diff(along) == 0)[0]
            # nodes level with each other across a wide wire are taken as one
            for k in same:
                self.union(parent, members[k], members[k + 1])
            step = numpy.nonzero(numpy.diff(along) > 0)[0]
            if not len(step):
                continue
            segment["a"].append(members[step])
            segment["b"].append(members[step + 1])
            segment["ohms"].append(layer_ohms[layer] * (along[step + 1] - along[step]) / width)
            segment["wire"].append(numpy.full(len(step), number))
            segment["lo"].append(along[step])
            segment["hi"].append(along[step + 1])
        if segment["a"]:
            for name in segment:
                segment[name] = numpy.concatenate(segment[name])
        else:
            for name in segment:
                segment[name] = numpy.zeros(0, dtype=numpy.int64 if name != "ohms" else float)
        edge_a.append(segment["a"])
        edge_b.append(segment["b"])
        edge_ohms.append(segment["ohms"])
        edge_kind.append(numpy.zeros(len(segment["a"]), dtype=numpy.int8))
        edge_info.append(numpy.arange(len(segment["a"])))
        self.segment = segment
        self.wire_layer, self.wire_box, self.wire_owner, self.wire_pin = wire_layer, wire_box, wire_owner, wire_pin

        # merged nodes share one index
        root = self.roots(parent)
        self.root = root
        self.edge_a = root[numpy.concatenate(edge_a)]
        self.edge_b = root[numpy.concatenate(edge_b)]
        self.edge_ohms = numpy.concatenate(edge_ohms)
        self.edge_kind = numpy.concatenate(edge_kind)
        self.edge_info = numpy.concatenate(edge_info)
        self.count = count

        # loads
        self.load = numpy.zeros(count)
        self.load_names = {}
        cell_nodes = root[node(numpy.array([layer_index[load[0]] for load in cell_loads], dtype=numpy.int64),
                               numpy.array([load[1] for load in cell_loads], dtype=numpy.int64),
                               numpy.array([load[2] for load in cell_loads], dtype=numpy.int64))] \
            if cell_loads else numpy.zeros(0, dtype=numpy.int64)
        numpy.add.at(self.load, cell_nodes, numpy.array([load[3] for load in cell_loads]))
        for load, node_index in zip(cell_loads, cell_nodes):
            self.load_names.setdefault(int(node_index), load[4])
        self.macro_landings = {}
        for load in loads:
            if load[5] != "macro":
                continue
            landing = numpy.zeros(len(vias), dtype=bool)
            for layer, x0, y0, x1, y1 in load[0]:
                landing |= (via_bottom == layer_index[layer]) & (via_x >= x0) & (via_x <= x1) & \
                    (via_y >= y0) & (via_y <= y1)
            landed = numpy.unique(root[node(via_bottom[landing], via_x[landing], via_y[landing])])
            self.macro_landings[load[4]] = len(landed)
            if not len(landed):
                raise InputError(f"no via lands on a supply pin of {load[4]}")
            self.load[landed] += load[3] / len(landed)
            for node_index in landed:
                self.load_names.setdefault(int(node_index), load[4])
        self.total = sum(load[3] for load in loads)

        # taps
        self.fixed = numpy.zeros(count, dtype=bool)
        self.tap_nodes = []
        for (tap_layer, box), points in zip(taps, tap_points):
            if not points:
                self.tap_nodes.append(None)
                continue
            xs = numpy.array([point[0] for point in points])
            ys = numpy.array([point[1] for point in points])
            nodes = root[node(numpy.full(len(points), layer_index[tap_layer]), xs, ys)]
            self.fixed[nodes] = True
            self.tap_nodes.append(nodes)

    @staticmethod
    def union(parent, a, b):
        while parent[a] != a:
            a = parent[a]
        while parent[b] != b:
            b = parent[b]
        if a != b:
            parent[max(a, b)] = min(a, b)

    @staticmethod
    def roots(parent):
        root = parent.copy()
        while True:
            nxt = root[root]
            if numpy.array_equal(nxt, root):
                return root
            root = nxt

    def crossings(self, wire_layer, wire_box):
        """A point in the overlap of every two wires of one layer that touch."""
        found = []
        tiles = collections.defaultdict(list)
        for number in range(len(wire_box)):
            x0, y0, x1, y1 = wire_box[number]
            for ix in range(x0 // TILE, x1 // TILE + 1):
                for iy in range(y0 // TILE, y1 // TILE + 1):
                    tiles[(int(wire_layer[number]), ix, iy)].append(number)
        seen = set()
        for members in tiles.values():
            if len(members) < 2:
                continue
            members = numpy.array(members)
            box = wire_box[members]
            touch = (box[:, None, 0] <= box[None, :, 2]) & (box[None, :, 0] <= box[:, None, 2]) & \
                (box[:, None, 1] <= box[None, :, 3]) & (box[None, :, 1] <= box[:, None, 3])
            first, second = numpy.nonzero(numpy.triu(touch, 1))
            for i, j in zip(members[first], members[second]):
                if (i, j) in seen:
                    continue
                seen.add((i, j))
                x0 = max(wire_box[i, 0], wire_box[j, 0])
                y0 = max(wire_box[i, 1], wire_box[j, 1])
                x1 = min(wire_box[i, 2], wire_box[j, 2])
                y1 = min(wire_box[i, 3], wire_box[j, 3])
                found.append((wire_layer[i], (x0 + x1) // 2, (y0 + y1) // 2))
        return numpy.array(found, dtype=numpy.int64).reshape(-1, 3)


# solver

def solve(network):
    """Drop at every node, with the taps at zero, or None where a node has no path to a tap."""
    count = network.count
    keep = network.edge_a != network.edge_b
    a, b = network.edge_a[keep], network.edge_b[keep]
    conductance = 1.0 / network.edge_ohms[keep]

    # nodes that reach a tap
    order = numpy.argsort(numpy.concatenate([a, b]), kind="stable")
    ends = numpy.concatenate([a, b])[order]
    others = numpy.concatenate([b, a])[order]
    starts = numpy.searchsorted(ends, numpy.arange(count + 1))
    reached = numpy.zeros(count, dtype=bool)
    frontier = numpy.unique(network.root[numpy.nonzero(network.fixed)[0]])
    reached[frontier] = True
    while len(frontier):
        span = [others[starts[n]:starts[n + 1]] for n in frontier]
        nxt = numpy.unique(numpy.concatenate(span)) if span else numpy.zeros(0, dtype=numpy.int64)
        nxt = nxt[~reached[nxt]]
        reached[nxt] = True
        frontier = nxt
    is_root = network.root == numpy.arange(count)
    stranded = is_root & ~reached & (network.load > 0)
    if stranded.any():
        return None, numpy.nonzero(stranded)[0]

    # nodes on chains are eliminated first, so the iterative solve sees only the mesh
    adjacency = [dict() for _ in range(count)]
    for i, j, g in zip(a.tolist(), b.tolist(), conductance.tolist()):
        if reached[i]:
            adjacency[i][j] = adjacency[i].get(j, 0.0) + g
            adjacency[j][i] = adjacency[j].get(i, 0.0) + g
    load = network.load.tolist()
    fixed = network.fixed[network.root].tolist()
    active = [bool(reached[n] and is_root[n]) for n in range(count)]
    steps = []
    queue = [n for n in range(count) if active[n] and not fixed[n] and len(adjacency[n]) <= 2]
    while queue:
        k = queue.pop()
        if not active[k] or fixed[k] or len(adjacency[k]) > 2:
            continue
        neighbours = list(adjacency[k].items())
        active[k] = False
        for other, _ in neighbours:
            del adjacency[other][k]
        adjacency[k] = {}
        if len(neighbours) == 1:
            (first, g_first), = neighbours
            load[first] += load[k]
            steps.append((k, first, g_first, -1, 0.0, load[k]))
            queue.append(first)
        elif len(neighbours) == 2:
            (first, g_first), (second, g_second) = neighbours
            total = g_first + g_second
            load[first] += load[k] * g_first / total
            load[second] += load[k] * g_second / total
            series = g_first * g_second / total
            adjacency[first][second] = adjacency[first].get(second, 0.0) + series
            adjacency[second][first] = adjacency[second].get(first, 0.0) + series
            steps.append((k, first, g_first, second, g_second, load[k]))
            queue.append(first)
            queue.append(second)

    # the mesh that remains
    mesh = [n for n in range(count) if active[n] and not fixed[n]]
    index = {n: m for m, n in enumerate(mesh)}
    diagonal = numpy.zeros(len(mesh))
    rows, columns, values = [], [], []
    for m, n in enumerate(mesh):
        for other, g in adjacency[n].items():
            diagonal[m] += g
            if other in index:
                rows.append(m)
                columns.append(index[other])
                values.append(g)
    rows = numpy.array(rows, dtype=numpy.int64)
    columns = numpy.array(columns, dtype=numpy.int64)
    values = numpy.array(values)
    right = numpy.array([load[n] for n in mesh])

    def apply(vector):
        return diagonal * vector - numpy.bincount(rows, weights=values * vector[columns], minlength=len(mesh))

    drop_mesh, iterations, residual = conjugate_gradient(apply, right, diagonal)

    drop = numpy.full(count, numpy.nan)
    drop[network.fixed[network.root] & reached] = 0.0
    drop[numpy.array(mesh, dtype=numpy.int64)] = drop_mesh
    for k, first, g_first, second, g_second, current in reversed(steps):
        if second < 0:
            drop[k] = drop[first] + current / g_first
        else:
            drop[k] = (g_first * drop[first] + g_second * drop[second] + current) / (g_first + g_second)
    drop = drop[network.root]
    return {"drop": drop, "iterations": iterations, "residual": residual, "mesh": len(mesh),
            "reached": reached[network.root]}, None


def conjugate_gradient(apply, right, diagonal):
    if not len(right):
        return numpy.zeros(0), 0, 0.0
    if (diagonal <= 0).any():
        raise ArithmeticError("a node of the mesh has no conductance")
    solution = numpy.zeros_like(right)
    residual = right - apply(solution)
    scale = numpy.linalg.norm(right)
    inverse = 1.0 / diagonal
    preconditioned = inverse * residual
    direction = preconditioned.copy()
    product = residual @ preconditioned
    for iteration in range(1, MAX_ITERATIONS + 1):
        image = apply(direction)
        step = product / (direction @ image)
        solution += step * direction
        residual -= step * image
        norm = numpy.linalg.norm(residual)
        if norm <= TOLERANCE * scale:
            return solution, iteration, norm / scale
        preconditioned = inverse * residual
        following = residual @ preconditioned
        direction = preconditioned + (following / product) * direction
        product = following
    raise ArithmeticError(f"the solver did not converge in {MAX_ITERATIONS} iterations "
                          f"(residual {norm / scale:.2e} of the load)")


def kirchhoff_error(network, drop):
    """Largest current that a node loses, from the solved drops, over the total load."""
    keep = network.edge_a != network.edge_b
    a, b = network.edge_a[keep], network.edge_b[keep]
    current = (drop[a] - drop[b]) / network.edge_ohms[keep]
    balance = numpy.bincount(a, weights=current, minlength=network.count) - \
        numpy.bincount(b, weights=current, minlength=network.count)
    balance -= numpy.bincount(network.root, weights=network.load, minlength=network.count)
    free = (~network.fixed[network.root]) & (network.root == numpy.arange(network.count))
    return float(numpy.abs(balance[free]).max()) / network.total if free.any() else 0.0


# report

def where(network, x, y, owners, placements):
    for name, (x0, y0, x1, y1) in placements:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return owners[0]


def um(value):
    return f"{value / 1000:.2f}"


def analyse(net, network, result, owners, placements, report):
    drop = result["drop"]
    layer_names = network.layer_names
    worst = int(numpy.nanargmax(drop))
    x, y = int(network.node_x[worst]), int(network.node_y[worst])
    percent = 100.0 * drop[worst] / SUPPLY_V
    name = network.load_names.get(int(network.root[worst]))
    line = (f"{net} worst drop {1000 * drop[worst]:.2f} mV, {percent:.3f}% of {SUPPLY_V:g} V, at ({um(x)}, {um(y)}) "
            f"on {layer_names[network.node_layer[worst]]} in {where(network, x, y, owners, placements)}"
            + (f", {name}" if name else ""))
    report.append(line)
    note(line)
    if percent > DROP_LIMIT_PCT:
        fail(f"{net} drop is {percent:.3f}%, above {DROP_LIMIT_PCT:g}%, at ({um(x)}, {um(y)})")

    # worst drop of each level's own loads
    loaded = numpy.nonzero(network.load > 0)[0]
    regions = numpy.array([where(network, int(network.node_x[n]), int(network.node_y[n]), owners, placements)
                           for n in loaded])
    for owner in owners:
        members = loaded[regions == owner]
        if len(members):
            line = f"{net} worst drop at a load of {owner}: {100.0 * numpy.nanmax(drop[members]) / SUPPLY_V:.3f}%"
            report.append(line)
            note(line)

    keep = network.edge_a != network.edge_b
    current = numpy.zeros(len(network.edge_a))
    current[keep] = numpy.abs(drop[network.edge_a[keep]] - drop[network.edge_b[keep]]) / network.edge_ohms[keep]
    scaled = 1000.0 * CURRENT_SCALE * current
    results = []

    # straps: mA per um of width
    wires = network.edge_info[network.edge_kind == 0]
    wire_current = scaled[network.edge_kind == 0]
    segment_wire = network.segment["wire"][wires]
    box = network.wire_box[segment_wire]
    horizontal = (box[:, 2] - box[:, 0]) >= (box[:, 3] - box[:, 1])
    width = numpy.where(horizontal, box[:, 3] - box[:, 1], box[:, 2] - box[:, 0]) / 1000.0
    density = wire_current / width
    strap = ~network.wire_pin[segment_wire]
    layers = network.wire_layer[segment_wire]
    for layer in numpy.unique(layers[strap]):
        members = numpy.nonzero(strap & (layers == layer))[0]
        top = members[numpy.argmax(density[members])]
        number = segment_wire[top]
        middle = (network.segment["lo"][wires[top]] + network.segment["hi"][wires[top]]) / 2
        mx, my = (middle, (box[top, 1] + box[top, 3]) / 2) if horizontal[top] else ((box[top, 0] + box[top, 2]) / 2, middle)
        results.append(("strap", layer_names[layer], density[top], "mA/um",
                        f"({um(mx)}, {um(my)}), {width[top]:.2f} um wide, in {owners[network.wire_owner[number]]}"))

    # vias: mA a cut, shared equally by the cuts of an array
    vias = network.edge_info[network.edge_kind == 1]
    per_cut = scaled[network.edge_kind == 1] / network.via_cuts[vias]
    cut_layers = network.via_cut[vias]
    for layer in numpy.unique(cut_layers):
        members = numpy.nonzero(cut_layers == layer)[0]
        top = members[numpy.argmax(per_cut[members])]
        via = vias[top]
        node = network.edge_a[network.edge_kind == 1][top]
        results.append(("via", layer_names[layer], per_cut[top], "mA a cut",
                        f"({um(network.node_x[node])}, {um(network.node_y[node]) }), {network.via_cuts[via]} cuts, "
                        f"in {owners[network.via_owner[via]]}"))

    for kind, layer, value, unit, place in results:
        limit = network.layers[layer]["limit"]
        if limit is None:
            fail(f"{net}: the technology LEF gives {layer} no DC current limit")
            continue
        share = 100.0 * value / limit
        line = f"{net} worst {kind} on {layer}: {value:.4f} {unit}, {share:.1f}% of {limit:g}, at {place}"
        report.append(line)
        note(line)
        if share >= SHARE_PCT:
            fail(f"{net} {kind} current density on {layer} is {share:.1f}% of the DC limit, not under {SHARE_PCT:g}%, "
                 f"at {place}")


def main():
    parser = argparse.ArgumentParser()
    base = os.path.join(ROOT, "build")
    parser.add_argument("--top-def", default=os.path.join(base, "flowtop", "results", "ihp-sg13g2", "baeza_bpa", "base",
                                                          "6_final.def"))
    parser.add_argument("--partition-def", default=os.path.join(base, "flow", PARTITION, "results", "ihp-sg13g2",
                                                                PARTITION, "base", "6_final.def"))
    parser.add_argument("--top", default=os.path.join(base, "signoff", "baeza_bpa"))
    parser.add_argument("--partition", default=os.path.join(base, "signoff", PARTITION))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "baeza_bpa.toml"))
    parser.add_argument("--tech-lef", default=os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--lef", nargs="+", default=[
        os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"),
        os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
        os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")])
    parser.add_argument("--out", default=os.path.join(base, "physchecks", "flat_ir"))
    args = parser.parse_args()

    report = []
    inputs = [args.top_def, args.partition_def, args.config, args.tech_lef] + args.lef + \
        [os.path.join(level, "power", "instances.tsv") for level in (args.top, args.partition)]
    missing = [path for path in inputs if not os.path.exists(path)]
    for path in missing:
        fail(f"{path} does not exist")
    if missing:
        finish(args, report)

    try:
        layers, metals, tech_vias = read_tech(args.tech_lef)
        macros = read_macros(args.lef)
        with open(args.config, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        top_power = read_power(os.path.join(args.top, "power", "instances.tsv"))
        partition_power = read_power(os.path.join(args.partition, "power", "instances.tsv"))
        top = read_def(args.top_def, layers, tech_vias)
        partition = read_def(args.partition_def, layers, tech_vias)
    except (InputError, OSError, tomllib.TOMLDecodeError, ValueError, IndexError) as error:
        fail(str(error))
        finish(args, report)

    for design, power, level in ((top, top_power, "top"), (partition, partition_power, "partition")):
        names = {name for name, _, _ in design["components"]}
        absent = [name for name, watts in power.items() if watts > 0 and name not in names]
        if absent:
            fail(f"{level}: {len(absent)} instances with power are not in {design['path']}, e.g. {absent[0]}")
    partition_mw = 1000.0 * sum(partition_power.values())
    top_mw = 1000.0 * sum(watts for name, watts in top_power.items())
    note(f"workload power: top {top_mw:.2f} mW, partition {partition_mw:.2f} mW each, "
         f"{top_mw + 4 * partition_mw:.2f} mW in all")

    report.append(f"Flat static IR of the merged supply grids at the workload's power, limit {DROP_LIMIT_PCT:g}% of "
                  f"{SUPPLY_V:g} V per rail. Current density at {CURRENT_SCALE:g} times the workload current, limit "
                  f"{SHARE_PCT:g}% of the technology LEF's DC limit.")
    report.append("")
    report.append("Model:")
    report.append("- both levels' special wiring and vias from the routed DEFs, each partition copy placed by its "
                  "location and orientation, joined where the top's vias land on the partition's TopMetal1")
    report.append("- a wire is a chain of resistors along its length (sheet resistance times length over width), "
                  "with a node at every via, crossing, load and tap; nodes level with each other across a wire are one")
    report.append("- a via array is one resistor at its origin (cut resistance over the cut count), and its current "
                  "is shared equally by its cuts")
    report.append("- a standard cell draws power / 1.2 V at one point, its centre on the Metal1 rail of its supply pin")
    report.append("- an SRAM draws power / 1.2 V equally from every via that lands on its supply pins, and its own "
                  "pin metal is left out of the strap figures")
    report.append("- every partition copy draws the partition run's per-instance power")
    report.append(f"- each tap is an ideal {TAP_UM:g} um square on TopMetal2 at the sign-off configuration's source point")
    report.append("- resistances are the technology LEF's, at its own temperature")
    report.append("")

    for net in NETS:
        try:
            wires, vias, loads, owners, placements = gather(net, top, partition, macros, top_power,
                                                            partition_power, layers)
            points = sources.get(net)
            if not points:
                raise InputError(f"{args.config} gives no [power] sources for {net}")
            half = round(TAP_UM * 500)
            taps = [(layer, (round(x * 1000) - half, round(y * 1000) - half, round(x * 1000) + half,
                             round(y * 1000) + half)) for layer, x, y in points]
            network = Network(layers, metals)
            network.build(wires, vias, loads, taps)
        except InputError as error:
            fail(f"{net}: {error}")
            continue
        note(f"{net}: {len(wires)} wires, {len(vias)} vias, {len(loads)} loads, {network.count} nodes, "
             f"{len(network.edge_a)} resistors, {1000 * network.total:.2f} mA")
        report.append(f"{net}: {len(wires)} wires, {len(vias)} vias, {len(loads)} loads, {network.count} nodes, "
                      f"{len(network.edge_a)} resistors, {1000 * network.total:.2f} mA drawn")
        bad_taps = [points[k] for k, nodes in enumerate(network.tap_nodes) if nodes is None]
        for layer, x, y in bad_taps:
            fail(f"{net} tap at ({x:.2f}, {y:.2f}) touches no {layer} wire of {net}")
        if bad_taps:
            continue
        try:
            result, stranded = solve(network)
        except (ArithmeticError, FloatingPointError) as error:
            fail(f"{net}: {error}")
            continue
        if result is None:
            first = stranded[0]
            fail(f"{net}: {len(stranded)} load nodes have no path to a tap, e.g. "
                 f"{network.load_names.get(int(first), 'a load')} at ({um(network.node_x[first])}, "
                 f"{um(network.node_y[first])})")
            continue
        error = kirchhoff_error(network, result["drop"])
        note(f"{net}: {result['mesh']} mesh nodes after chain elimination, {result['iterations']} iterations, "
             f"largest node current error {error:.1e} of the total")
        if error > KCL_TOLERANCE or not numpy.isfinite(result["drop"][result["reached"]]).all():
            fail(f"{net}: the solution misses Kirchhoff's current law by {error:.1e} of the total current")
            continue
        unused = int((~result["reached"]).sum())
        if unused:
            note(f"{net}: {unused} nodes without load have no path to a tap and are left out")
        analyse(net, network, result, owners, placements, report)
        report.append("")
    finish(args, report)


def finish(args, report):
    os.makedirs(args.out, exist_ok=True)
    verdict = f"CHECK flat_ir FAIL ({len(failures)} failures)" if failures else "CHECK flat_ir PASS"
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report + ["FAIL " + message for message in failures] + [verdict, ""]))
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
