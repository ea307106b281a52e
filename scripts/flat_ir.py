#!/usr/bin/env python3
"""Usage: flat_ir.py [--top-def DEF] [--partition-def DEF] [--top DIR] [--partition DIR] [--config TOML] [--out DIR]"""

import argparse
import collections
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
COPIES = 4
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


def record(report, line):
    note(line)
    report.append(line)


class InputError(Exception):
    pass


# technology and cell views

def read_tech(path):
    """Routing and cut layers in order, with resistance and DC limit, and the LEF's own vias."""
    layers = {}
    vias = []
    block = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if block is None:
                # LEF keywords are not case sensitive, and this LEF writes Via and ViaRULE
                if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "UNITS", "PROPERTYDEFINITIONS", "SPACING",
                               "NONDEFAULTRULE"):
                    name = words[1] if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") \
                        else words[0]
                    block = {"keyword": keyword, "name": name, "type": None, "ohms": None, "limit": None,
                             "shapes": []}
                continue
            if keyword == "END" and words[1:2] == [block["name"]]:
                if block["keyword"] == "LAYER":
                    layers[block["name"]] = block
                elif block["keyword"] == "VIA":
                    vias.append(block)
                block = None
            elif block["keyword"] == "LAYER":
                if keyword == "TYPE":
                    block["type"] = words[1]
                elif keyword == "RESISTANCE" and words[1:2] == ["RPERSQ"]:
                    block["ohms"] = float(words[2])
                elif keyword == "RESISTANCE" and len(words) == 2:
                    block["ohms"] = float(words[1])
                elif keyword == "DCCURRENTDENSITY" and words[1:2] == ["AVERAGE"]:
                    block["limit"] = float(words[2])
            elif block["keyword"] == "VIA":
                if keyword == "LAYER":
                    block["shapes"].append([words[1], 0])
                elif keyword == "RECT" and block["shapes"]:
                    block["shapes"][-1][1] += 1
                elif keyword == "RESISTANCE":
                    block["ohms"] = float(words[1])
    layers = {name: value for name, value in layers.items() if value["type"] in ("ROUTING", "CUT")}
    for name, value in layers.items():
        if value["ohms"] is None:
            raise InputError(f"{path}: layer {name} has no resistance")

    definitions = {}
    for via in vias:
        cuts = [(name, count) for name, count in via["shapes"] if layers.get(name, {}).get("type") == "CUT"]
        metals = [name for name, _ in via["shapes"] if layers.get(name, {}).get("type") == "ROUTING"]
        if len(cuts) == 1 and len(metals) == 2 and cuts[0][1]:
            definitions[via["name"]] = make_via(layers, metals, cuts[0][0], cuts[0][1], via["ohms"])
    return layers, definitions


def make_via(layers, metals, cut, cuts, ohms=None):
    order = list(layers)
    bottom, top = sorted(metals, key=order.index)
    if not order.index(bottom) < order.index(cut) < order.index(top):
        raise InputError(f"cut {cut} does not lie between {bottom} and {top}")
    return {"bottom": bottom, "cut": cut, "top": top, "cuts": cuts,
            "ohms": ohms if ohms is not None else layers[cut]["ohms"] / cuts}


def read_macros(paths):
    """Class, size and supply pin rectangles of every MACRO, in DBU of 1000 a micron."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0].upper()
                if keyword == "MACRO":
                    macro = {"class": None, "size": None, "pins": {}, "supply": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif pin is None and keyword == "CLASS":
                    macro["class"] = words[1]
                elif pin is None and keyword == "SIZE":
                    macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif keyword == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                elif pin is None:
                    continue
                elif keyword == "USE" and words[1] in ("POWER", "GROUND"):
                    macro["supply"].add(pin)
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    corners = tuple(round(float(word) * 1000) for word in words[1:5])
                    macro["pins"][pin].append((layer, corners))
                elif keyword == "END" and words[1:2] == [pin]:
                    pin = None
    for macro in macros.values():
        macro["pins"] = {name: shapes for name, shapes in macro["pins"].items() if name in macro["supply"]}
    return macros


# DEF

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
CLAUSE = re.compile(r"\+\s*(ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA|USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|"
                    r"VOLTAGE|FIXEDBUMP|PROPERTY)\b")
PROPERTIES = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY")
PATH_HEAD = re.compile(r"(\S+)\s+(\d+)((?:\s*\+\s*(?:SHAPE|MASK)\s+\S+)*)\s*(.*)")
PATH_ITEM = re.compile(r"\s*(?:" + POINT.pattern + r"|DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(-?\d+)\s+(-?\d+)|(\S+))")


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
                    design["die"] = (*points[0], *points[1])
                elif stripped.startswith("UNITS DISTANCE MICRONS") and stripped.split()[3] != "1000":
                    raise InputError(f"{path}:{number}: {stripped.split()[3]} units a micron, not 1000")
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
                read_def_via(text, design, layers, f"{path}:{start}")
            elif section == "COMPONENTS":
                read_component(text, design, f"{path}:{start}")
            else:
                read_special_net(text, design, f"{path}:{start}")
    if design["die"] is None:
        raise InputError(f"{path}: no DIEAREA")
    for net in NETS:
        if net not in design["nets"]:
            raise InputError(f"{path}: no special net {net}")
    return design


def read_def_via(text, design, layers, where):
    name = text.split()[1]
    rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if rule:
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        bottom, cut, top = rule.groups()
        design["vias"][name] = make_via(layers, [bottom, top], cut, cuts)
        return
    rects = re.findall(r"\+ RECT (\S+)", text)
    cuts = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
    metals = sorted({layer for layer in rects if layers.get(layer, {}).get("type") == "ROUTING"})
    if len(set(cuts)) != 1 or len(metals) != 2:
        raise InputError(f"{where}: via {name} does not join two routing layers through one cut layer")
    design["vias"][name] = make_via(layers, metals, cuts[0], len(cuts))


def read_component(text, design, where):
    words = text.split()
    if words[0] != "-" or len(words) < 3:
        raise InputError(f"{where}: cannot read component {text[:80]!r}")
    placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
    location = (int(placed.group(1)), int(placed.group(2)), placed.group(3)) if placed else None
    design["components"].append((words[1].replace("\\", ""), words[2], location))


def read_special_net(text, design, where):
    head = re.match(r"-\s+(\S+)(.*)", text)
    if not head:
        raise InputError(f"{where}: cannot read special net {text[:80]!r}")
    name, body = head.groups()
    if name not in NETS:
        return
    marks = list(CLAUSE.finditer(body))
    connections = body[:marks[0].start()] if marks else body
    net = {"pins": set(re.findall(r"\(\s*\*\s+(\S+)\s*\)", connections)), "wires": [], "vias": []}
    design["nets"][name] = net
    for number, mark in enumerate(marks):
        stop = marks[number + 1].start() if number + 1 < len(marks) else len(body)
        content = body[mark.end():stop].strip().rstrip(";").strip()
        keyword = mark.group(1)
        if keyword in PROPERTIES:
            continue
        if keyword == "RECT":
            rect = re.fullmatch(r"(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
            if not rect:
                raise InputError(f"{where}: cannot read RECT {content[:80]!r} of {name}")
            x0, y0, x1, y1 = (int(rect.group(k)) for k in range(2, 6))
            net["wires"].append((rect.group(1), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            continue
        if keyword == "SHIELD":
            content = content.split(None, 1)[1] if " " in content else ""
        elif keyword not in ("ROUTED", "FIXED", "COVER"):
            raise InputError(f"{where}: {keyword} shapes of {name} are not read")
        for path in re.split(r"\bNEW\b", content):
            read_path(path.strip(), name, net, design, where)


def read_path(path, name, net, design, where):
    if not path:
        return
    head = PATH_HEAD.match(path)
    if not head:
        raise InputError(f"{where}: cannot read path {path[:80]!r} of {name}")
    layer, width, rest = head.group(1), int(head.group(2)), head.group(4)
    point = None
    via = None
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
            if point is not None and (x, y) != point:
                add_segment(net, layer, width, point, (x, y), where)
            point = (x, y)
            via = None
        elif item.group(4) is not None:
            if via is None:
                raise InputError(f"{where}: a via array of {name} follows no via")
            columns, rows, dx, dy = (int(item.group(k)) for k in range(4, 8))
            for column in range(columns):
                for row in range(rows):
                    if column or row:
                        net["vias"].append((via, point[0] + column * dx, point[1] + row * dy))
        else:
            via = item.group(8)
            if via not in design["vias"]:
                raise InputError(f"{where}: unknown via or keyword {via} in a path of {name}")
            if point is None:
                raise InputError(f"{where}: via {via} of {name} has no point")
            net["vias"].append((via, *point))
            definition = design["vias"][via]
            layer = definition["top"] if layer == definition["bottom"] else definition["bottom"]


def add_segment(net, layer, width, start, end, where):
    if start[0] != end[0] and start[1] != end[1]:
        raise InputError(f"{where}: diagonal {layer} wire from {start} to {end}")
    half = width // 2
    if start[1] == end[1]:
        net["wires"].append((layer, min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half))
    else:
        net["wires"].append((layer, start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1])))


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
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read {line.strip()!r}") from None
    if not power:
        raise InputError(f"{path}: no instances")
    return power


# placement

def transform(orient, size, location):
    """Point and rectangle maps from a master to the die, for a placement at location in orient."""
    width, height = size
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
        return px + location[0], py + location[1]

    def rect(x0, y0, x1, y1):
        ax, ay = point(x0, y0)
        bx, by = point(x1, y1)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)

    return point, rect


def gather(net, top, partition, macros, top_power, partition_power):
    """Wires, vias and loads of one net over the die, each with its owner."""
    if partition["die"][:2] != (0, 0):
        raise InputError(f"{partition['path']}: the die does not start at the origin")
    size = partition["die"][2:]
    levels = [("top", top, top_power, transform("N", (0, 0), (0, 0)))]
    placements = []
    for name, master, location in top["components"]:
        if master != PARTITION:
            continue
        if location is None:
            raise InputError(f"{name} is not placed")
        point, rect = transform(location[2], size, location[:2])
        placements.append((name, rect(0, 0, *size)))
        levels.append((name, partition, partition_power, (point, rect)))
    if len(placements) != COPIES:
        raise InputError(f"the top places {len(placements)} copies of {PARTITION}, not {COPIES}")

    wires, vias, loads = [], [], []
    missing = collections.Counter()
    for owner, (level, design, power, (level_point, level_rect)) in enumerate(levels):
        shapes = design["nets"][net]
        for layer, x0, y0, x1, y1 in shapes["wires"]:
            wires.append((layer, *level_rect(x0, y0, x1, y1), owner, "strap"))
        for via, x, y in shapes["vias"]:
            vias.append((design["vias"][via], *level_point(x, y), owner))

        prefix = "" if owner == 0 else level + "/"
        for name, master, location in design["components"]:
            watts = power.get(name)
            if master == PARTITION or not watts:
                continue
            if master not in macros:
                missing[master] += 1
                continue
            if location is None:
                raise InputError(f"{prefix}{name} draws power but is not placed")
            view = macros[master]
            point, rect = transform(location[2], view["size"], location[:2])
            pins = [(layer, box) for pin, pin_shapes in view["pins"].items() if pin in shapes["pins"]
                    for layer, box in pin_shapes]
            if not pins:
                raise InputError(f"{prefix}{name} ({master}) has no supply pin on {net}")
            current = watts / SUPPLY_V
            if view["class"] == "CORE":
                layer, box = max(pins, key=lambda pin: pin[1][2] - pin[1][0])
                x, y = level_point(*point(view["size"][0] // 2, (box[1] + box[3]) // 2))
                loads.append(("cell", prefix + name, current, (layer, x, y)))
            elif view["class"] == "BLOCK":
                placed = [(layer, *level_rect(*rect(*box))) for layer, box in pins]
                wires += [(*shape, owner, "pin") for shape in placed]
                loads.append(("macro", prefix + name, current, placed))
            else:
                raise InputError(f"{prefix}{name} is a {view['class']} cell, whose supply is not modelled")
    if missing:
        raise InputError("no LEF view for " + ", ".join(f"{master} ({count})" for master, count in missing.items()))
    return wires, vias, loads, [level[0] for level in levels], placements


# network

def pack(layer, x, y):
    return (numpy.asarray(layer, dtype=numpy.int64) << (2 * COORDINATE_BITS)) | \
        (numpy.asarray(x, dtype=numpy.int64) << COORDINATE_BITS) | numpy.asarray(y, dtype=numpy.int64)


def crossings(wire_layer, wire_box):
    """A point in the overlap of every two wires of one layer that touch."""
    tiles = collections.defaultdict(list)
    for number, (x0, y0, x1, y1) in enumerate(wire_box.tolist()):
        for column in range(x0 // TILE, x1 // TILE + 1):
            for row in range(y0 // TILE, y1 // TILE + 1):
                tiles[(int(wire_layer[number]), column, row)].append(number)
    pairs = set()
    for members in tiles.values():
        if len(members) < 2:
            continue
        members = numpy.array(members)
        box = wire_box[members]
        touch = (box[:, None, 0] <= box[None, :, 2]) & (box[None, :, 0] <= box[:, None, 2]) & \
            (box[:, None, 1] <= box[None, :, 3]) & (box[None, :, 1] <= box[:, None, 3])
        first, second = numpy.nonzero(numpy.triu(touch, 1))
        pairs.update(zip(members[first].tolist(), members[second].tolist()))
    found = []
    for first, second in pairs:
        x0, y0 = numpy.maximum(wire_box[first, :2], wire_box[second, :2])
        x1, y1 = numpy.minimum(wire_box[first, 2:], wire_box[second, 2:])
        found.append((wire_layer[first], (x0 + x1) // 2, (y0 + y1) // 2))
    return numpy.array(found, dtype=numpy.int64).reshape(-1, 3)


class Network:
    """Nodes and resistors of one net, with the loads and the taps."""

    def __init__(self, layers, wires, vias, loads, taps):
        self.layers = layers
        self.layer_names = list(layers)
        index = {name: number for number, name in enumerate(self.layer_names)}

        self.wire_layer = numpy.array([index[wire[0]] for wire in wires], dtype=numpy.int64)
        self.wire_box = numpy.array([wire[1:5] for wire in wires], dtype=numpy.int64).reshape(-1, 4)
        self.wire_owner = numpy.array([wire[5] for wire in wires], dtype=numpy.int64)
        self.wire_pin = numpy.array([wire[6] == "pin" for wire in wires], dtype=bool)
        if len(wires) and (self.wire_box.min() < 0 or self.wire_box.max() >= 1 << COORDINATE_BITS):
            raise InputError("a supply shape lies outside the coordinate range of the model")
        via_bottom = numpy.array([index[via[0]["bottom"]] for via in vias], dtype=numpy.int64)
        via_top = numpy.array([index[via[0]["top"]] for via in vias], dtype=numpy.int64)
        self.via_x = numpy.array([via[1] for via in vias], dtype=numpy.int64)
        self.via_y = numpy.array([via[2] for via in vias], dtype=numpy.int64)
        self.via_cut = numpy.array([index[via[0]["cut"]] for via in vias], dtype=numpy.int64)
        self.via_cuts = numpy.array([via[0]["cuts"] for via in vias], dtype=numpy.int64)
        self.via_owner = numpy.array([via[3] for via in vias], dtype=numpy.int64)
        cells = [load for load in loads if load[0] == "cell"]
        cell_layer = numpy.array([index[load[3][0]] for load in cells], dtype=numpy.int64)
        cell_x = numpy.array([load[3][1] for load in cells], dtype=numpy.int64)
        cell_y = numpy.array([load[3][2] for load in cells], dtype=numpy.int64)

        # taps meet every wire of their layer that they overlap, at the square's edges
        tap_points = []
        for layer, box in taps:
            hit = numpy.nonzero((self.wire_layer == index[layer]) & (self.wire_box[:, 0] <= box[2]) &
                                (self.wire_box[:, 2] >= box[0]) & (self.wire_box[:, 1] <= box[3]) &
                                (self.wire_box[:, 3] >= box[1]))[0]
            points = []
            for number in hit:
                x0, y0 = numpy.maximum(self.wire_box[number, :2], box[:2])
                x1, y1 = numpy.minimum(self.wire_box[number, 2:], box[2:])
                middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
                points += [(index[layer], x, y) for x, y in ((middle_x, middle_y), (x0, middle_y), (x1, middle_y),
                                                             (middle_x, y0), (middle_x, y1))]
            tap_points.append(points)

        # nodes
        crossing = crossings(self.wire_layer, self.wire_box)
        taps_flat = numpy.array([point for points in tap_points for point in points], dtype=numpy.int64).reshape(-1, 3)
        keys = numpy.unique(numpy.concatenate([
            pack(via_bottom, self.via_x, self.via_y), pack(via_top, self.via_x, self.via_y),
            pack(cell_layer, cell_x, cell_y), pack(crossing[:, 0], crossing[:, 1], crossing[:, 2]),
            pack(taps_flat[:, 0], taps_flat[:, 1], taps_flat[:, 2])]))
        self.count = len(keys)
        self.node_layer = keys >> (2 * COORDINATE_BITS)
        self.node_x = (keys >> COORDINATE_BITS) & ((1 << COORDINATE_BITS) - 1)
        self.node_y = keys & ((1 << COORDINATE_BITS) - 1)

        def node(layer, x, y):
            return numpy.searchsorted(keys, pack(layer, x, y))

        # resistors along each wire between neighbouring nodes
        by_layer = {}
        for layer in numpy.unique(self.node_layer).tolist():
            members = numpy.nonzero(self.node_layer == layer)[0]
            by_x = members[numpy.argsort(self.node_x[members], kind="stable")]
            by_y = members[numpy.argsort(self.node_y[members], kind="stable")]
            by_layer[layer] = (by_x, self.node_x[by_x], by_y, self.node_y[by_y])
        sheet = numpy.array([layers[name]["ohms"] for name in self.layer_names])
        parent = numpy.arange(self.count)
        segment = collections.defaultdict(list)
        for number, (x0, y0, x1, y1) in enumerate(self.wire_box.tolist()):
            layer = int(self.wire_layer[number])
            if layer not in by_layer:
                continue
            by_x, xs, by_y, ys = by_layer[layer]
            if x1 - x0 >= y1 - y0:
                members = by_y[numpy.searchsorted(ys, y0, "left"):numpy.searchsorted(ys, y1, "right")]
                members = members[(self.node_x[members] >= x0) & (self.node_x[members] <= x1)]
                along, width = self.node_x[members], y1 - y0
            else:
                members = by_x[numpy.searchsorted(xs, x0, "left"):numpy.searchsorted(xs, x1, "right")]
                members = members[(self.node_y[members] >= y0) & (self.node_y[members] <= y1)]
                along, width = self.node_y[members], x1 - x0
            if len(members) < 2 or width <= 0:
                continue
            order = numpy.argsort(along, kind="stable")
            members, along = members[order], along[order]
            gap = numpy.diff(along)
            # nodes level with each other across a wide wire are taken as one
            for k in numpy.nonzero(gap == 0)[0].tolist():
                union(parent, members[k], members[k + 1])
            step = numpy.nonzero(gap > 0)[0]
            segment["a"].append(members[step])
            segment["b"].append(members[step + 1])
            segment["ohms"].append(sheet[layer] * gap[step] / width)
            segment["wire"].append(numpy.full(len(step), number))
            segment["middle"].append((along[step] + along[step + 1]) / 2)
        self.segment = {name: numpy.concatenate(segment[name]) if segment[name] else numpy.zeros(0, dtype=numpy.int64)
                        for name in ("a", "b", "ohms", "wire", "middle")}

        # merged nodes answer to their root
        root = parent.copy()
        while not numpy.array_equal(root[root], root):
            root = root[root]
        self.root = root
        via_ohms = numpy.array([via[0]["ohms"] for via in vias])
        self.edge_a = root[numpy.concatenate([node(via_bottom, self.via_x, self.via_y), self.segment["a"]])]
        self.edge_b = root[numpy.concatenate([node(via_top, self.via_x, self.via_y), self.segment["b"]])]
        self.edge_ohms = numpy.concatenate([via_ohms, self.segment["ohms"]])
        self.edge_via = numpy.concatenate([numpy.ones(len(vias), dtype=bool), numpy.zeros(len(self.segment["a"]),
                                                                                          dtype=bool)])
        self.edge_item = numpy.concatenate([numpy.arange(len(vias)), numpy.arange(len(self.segment["a"]))])

        # loads, each SRAM shared over the vias that land on its pins
        self.load = numpy.zeros(self.count)
        self.load_names = {}
        cell_nodes = root[node(cell_layer, cell_x, cell_y)]
        numpy.add.at(self.load, cell_nodes, numpy.array([load[2] for load in cells]))
        for load, number in zip(cells, cell_nodes.tolist()):
            self.load_names.setdefault(number, load[1])
        for kind, name, current, placed in loads:
            if kind != "macro":
                continue
            landing = numpy.zeros(len(vias), dtype=bool)
            for layer, x0, y0, x1, y1 in placed:
                landing |= (via_bottom == index[layer]) & (self.via_x >= x0) & (self.via_x <= x1) & \
                    (self.via_y >= y0) & (self.via_y <= y1)
            landed = numpy.unique(root[node(via_bottom[landing], self.via_x[landing], self.via_y[landing])])
            if not len(landed):
                raise InputError(f"no via lands on a supply pin of {name}")
            self.load[landed] += current / len(landed)
            for number in landed.tolist():
                self.load_names.setdefault(number, name)
        self.total = sum(load[2] for load in loads)

        # every node of a tap's layer inside its square is ideal
        self.fixed = numpy.zeros(self.count, dtype=bool)
        self.tap_nodes = []
        for (layer, box), points in zip(taps, tap_points):
            inside = (self.node_layer == index[layer]) & (self.node_x >= box[0]) & (self.node_x <= box[2]) & \
                (self.node_y >= box[1]) & (self.node_y <= box[3])
            nodes = numpy.unique(root[numpy.nonzero(inside)[0]]) if points else numpy.zeros(0, dtype=numpy.int64)
            self.fixed[nodes] = True
            self.tap_nodes.append(nodes)


def union(parent, first, second):
    while parent[first] != first:
        first = parent[first]
    while parent[second] != second:
        second = parent[second]
    if first != second:
        parent[max(first, second)] = min(first, second)


# solver

def solve(network):
    """Drop at every node with the taps at zero, and the loads that reach no tap."""
    count = network.count
    keep = network.edge_a != network.edge_b
    a, b = network.edge_a[keep], network.edge_b[keep]
    conductance = 1.0 / network.edge_ohms[keep]
    is_root = network.root == numpy.arange(count)
    fixed = network.fixed[network.root]

    # nodes that reach a tap
    ends = numpy.concatenate([a, b])
    order = numpy.argsort(ends, kind="stable")
    others = numpy.concatenate([b, a])[order]
    starts = numpy.searchsorted(ends[order], numpy.arange(count + 1))
    reached = numpy.zeros(count, dtype=bool)
    frontier = numpy.unique(network.root[network.fixed])
    reached[frontier] = True
    while len(frontier):
        following = numpy.concatenate([others[starts[n]:starts[n + 1]] for n in frontier.tolist()])
        following = numpy.unique(following[~reached[following]])
        reached[following] = True
        frontier = following
    stranded = numpy.nonzero(is_root & ~reached & (network.load > 0))[0]
    if len(stranded):
        return None, stranded

    # nodes on chains are eliminated exactly, so the iterative solve sees only the mesh
    adjacency = [dict() for _ in range(count)]
    for first, second, value in zip(a.tolist(), b.tolist(), conductance.tolist()):
        if reached[first]:
            adjacency[first][second] = adjacency[first].get(second, 0.0) + value
            adjacency[second][first] = adjacency[second].get(first, 0.0) + value
    load = network.load.tolist()
    active = (reached & is_root & ~fixed).tolist()
    steps = []
    queue = [n for n in range(count) if active[n] and len(adjacency[n]) <= 2]
    while queue:
        k = queue.pop()
        if not active[k] or len(adjacency[k]) > 2:
            continue
        neighbours = list(adjacency[k].items())
        active[k] = False
        adjacency[k] = {}
        for other, _ in neighbours:
            del adjacency[other][k]
            queue.append(other)
        if len(neighbours) == 1:
            (first, g_first), = neighbours
            load[first] += load[k]
            steps.append((k, first, g_first, -1, 0.0, load[k]))
        elif len(neighbours) == 2:
            (first, g_first), (second, g_second) = neighbours
            total = g_first + g_second
            load[first] += load[k] * g_first / total
            load[second] += load[k] * g_second / total
            series = g_first * g_second / total
            adjacency[first][second] = adjacency[first].get(second, 0.0) + series
            adjacency[second][first] = adjacency[second].get(first, 0.0) + series
            steps.append((k, first, g_first, second, g_second, load[k]))

    # the mesh that remains
    mesh = [n for n in range(count) if active[n]]
    position = {n: m for m, n in enumerate(mesh)}
    diagonal = numpy.zeros(len(mesh))
    rows, columns, values = [], [], []
    for m, n in enumerate(mesh):
        for other, value in adjacency[n].items():
            diagonal[m] += value
            if other in position:
                rows.append(m)
                columns.append(position[other])
                values.append(value)
    rows = numpy.array(rows, dtype=numpy.int64)
    columns = numpy.array(columns, dtype=numpy.int64)
    values = numpy.array(values)

    def apply(vector):
        return diagonal * vector - numpy.bincount(rows, weights=values * vector[columns], minlength=len(mesh))

    solution, iterations = conjugate_gradient(apply, numpy.array([load[n] for n in mesh]), diagonal)

    drop = numpy.full(count, numpy.nan)
    drop[fixed & reached] = 0.0
    drop[numpy.array(mesh, dtype=numpy.int64)] = solution
    for k, first, g_first, second, g_second, current in reversed(steps):
        if second < 0:
            drop[k] = drop[first] + current / g_first
        else:
            drop[k] = (g_first * drop[first] + g_second * drop[second] + current) / (g_first + g_second)
    return {"drop": drop[network.root], "reached": reached[network.root], "mesh": len(mesh),
            "iterations": iterations}, None


def conjugate_gradient(apply, right, diagonal):
    if not len(right):
        return numpy.zeros(0), 0
    if (diagonal <= 0).any():
        raise ArithmeticError("a node of the mesh has no conductance")
    solution = numpy.zeros_like(right)
    residual = right.copy()
    scale = numpy.linalg.norm(right)
    inverse = 1.0 / diagonal
    direction = inverse * residual
    product = residual @ direction
    for iteration in range(1, MAX_ITERATIONS + 1):
        image = apply(direction)
        step = product / (direction @ image)
        solution += step * direction
        residual -= step * image
        if numpy.linalg.norm(residual) <= TOLERANCE * scale:
            return solution, iteration
        following = residual @ (inverse * residual)
        direction = inverse * residual + (following / product) * direction
        product = following
    raise ArithmeticError(f"the solver did not converge in {MAX_ITERATIONS} iterations")


def kirchhoff_error(network, result):
    """Largest current that a node loses, from the solved drops, over the total load."""
    drop = result["drop"]
    keep = network.edge_a != network.edge_b
    a, b = network.edge_a[keep], network.edge_b[keep]
    current = (drop[a] - drop[b]) / network.edge_ohms[keep]
    balance = numpy.bincount(a, weights=current, minlength=network.count) - \
        numpy.bincount(b, weights=current, minlength=network.count) - network.load
    free = ~network.fixed & (network.root == numpy.arange(network.count)) & result["reached"]
    return float(numpy.abs(balance[free]).max()) / network.total if free.any() else 0.0


# report

def region(x, y, placements):
    for name, (x0, y0, x1, y1) in placements:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "top"


def um(value):
    return f"{value / 1000:.2f}"


def judge(net, network, result, owners, placements, report):
    drop = result["drop"]
    worst = int(numpy.nanargmax(drop))
    x, y = int(network.node_x[worst]), int(network.node_y[worst])
    percent = 100.0 * drop[worst] / SUPPLY_V
    name = network.load_names.get(int(network.root[worst]))
    record(report, f"{net} worst drop {1000 * drop[worst]:.2f} mV, {percent:.3f}% of {SUPPLY_V:g} V, at "
                   f"({um(x)}, {um(y)}) on {network.layer_names[network.node_layer[worst]]} in "
                   f"{region(x, y, placements)}" + (f", {name}" if name else ""))
    if percent > DROP_LIMIT_PCT:
        fail(f"{net} drop is {percent:.3f}%, above {DROP_LIMIT_PCT:g}%, at ({um(x)}, {um(y)})")

    loaded = numpy.nonzero(network.load > 0)[0]
    regions = numpy.array([region(x, y, placements) for x, y in
                           zip(network.node_x[loaded].tolist(), network.node_y[loaded].tolist())])
    for owner in owners:
        members = loaded[regions == owner]
        if len(members):
            record(report, f"{net} worst drop at a load in {owner}: {100.0 * drop[members].max() / SUPPLY_V:.3f}%")

    current = numpy.zeros(len(network.edge_a))
    keep = network.edge_a != network.edge_b
    current[keep] = numpy.abs(drop[network.edge_a[keep]] - drop[network.edge_b[keep]]) / network.edge_ohms[keep]
    scaled = 1000.0 * CURRENT_SCALE * numpy.nan_to_num(current)
    worst_items = []

    # straps in mA per um of width, SRAM pin metal aside
    item = network.edge_item[~network.edge_via]
    wire = network.segment["wire"][item].astype(numpy.int64)
    box = network.wire_box[wire]
    horizontal = box[:, 2] - box[:, 0] >= box[:, 3] - box[:, 1]
    width = numpy.where(horizontal, box[:, 3] - box[:, 1], box[:, 2] - box[:, 0]) / 1000.0
    density = scaled[~network.edge_via] / width
    layer = network.wire_layer[wire]
    strap = ~network.wire_pin[wire]
    for number in numpy.unique(layer[strap]).tolist():
        members = numpy.nonzero(strap & (layer == number))[0]
        top = members[numpy.argmax(density[members])]
        middle = network.segment["middle"][item[top]]
        across = (box[top, 1] + box[top, 3]) / 2 if horizontal[top] else (box[top, 0] + box[top, 2]) / 2
        sx, sy = (middle, across) if horizontal[top] else (across, middle)
        owner = owners[network.wire_owner[wire[top]]]
        worst_items.append(("strap", network.layer_names[number], density[top], "mA/um",
                            f"({um(sx)}, {um(sy)}), {width[top]:.2f} um wide, in {owner}"))

    # vias in mA a cut, shared equally by the cuts of an array
    via = network.edge_item[network.edge_via]
    per_cut = scaled[network.edge_via] / network.via_cuts[via]
    cut = network.via_cut[via]
    for number in numpy.unique(cut).tolist():
        members = numpy.nonzero(cut == number)[0]
        top = via[members[numpy.argmax(per_cut[members])]]
        worst_items.append(("via", network.layer_names[number], per_cut[members].max(), "mA a cut",
                            f"({um(network.via_x[top])}, {um(network.via_y[top])}), "
                            f"a {network.via_cuts[top]}-cut array, in {owners[network.via_owner[top]]}"))

    for kind, layer_name, value, unit, place in worst_items:
        limit = network.layers[layer_name]["limit"]
        if limit is None:
            fail(f"{net}: the technology LEF gives {layer_name} no DC current limit")
            continue
        share = 100.0 * value / limit
        record(report, f"{net} worst {kind} on {layer_name}: {value:.4f} {unit}, {share:.1f}% of {limit:g}, at {place}")
        if share >= SHARE_PCT:
            fail(f"{net} {kind} current density on {layer_name} is {share:.1f}% of the DC limit, not under "
                 f"{SHARE_PCT:g}%, at {place}")
    report.append("")


MODEL = f"""Flat static IR at the workload's power, limit {DROP_LIMIT_PCT:g}% of {SUPPLY_V:g} V per rail.
Current density at {CURRENT_SCALE:g} times the workload current, limit {SHARE_PCT:g}% of the technology LEF's DC limit.

Model:
- the special wiring and vias of the top and of each partition copy, placed by the copy's location and
  orientation, and joined where the top's vias land on the partition's TopMetal1
- a wire is a chain of resistors along its length (sheet resistance times length over width), with a node at
  every via, crossing, load and tap, and nodes level with each other across a wire are merged
- a via array is one resistor at its origin (cut resistance over the cut count), and its cuts share its
  current equally
- a standard cell draws its power over {SUPPLY_V:g} V at one point, its centre on the Metal1 rail of its supply pin
- an SRAM draws its power over {SUPPLY_V:g} V equally from every via that lands on its supply pins, and its own
  pin metal is left out of the strap figures
- every partition copy draws the per-instance power of the partition's own sign-off run
- each tap is an ideal {TAP_UM:g} um square on TopMetal2 at a source point of the sign-off configuration
- resistances are the technology LEF's
"""


def main():
    parser = argparse.ArgumentParser()
    build = os.path.join(ROOT, "build")
    sram_lef = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    platform_lef = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef")
    parser.add_argument("--top-def", default=os.path.join(build, "flowtop", "results", "ihp-sg13g2", "baeza_bpa",
                                                          "base", "6_final.def"))
    parser.add_argument("--partition-def", default=os.path.join(build, "flow", PARTITION, "results", "ihp-sg13g2",
                                                                PARTITION, "base", "6_final.def"))
    parser.add_argument("--top", default=os.path.join(build, "signoff", "baeza_bpa"))
    parser.add_argument("--partition", default=os.path.join(build, "signoff", PARTITION))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "baeza_bpa.toml"))
    parser.add_argument("--tech-lef", default=os.path.join(platform_lef, "sg13g2_tech.lef"))
    parser.add_argument("--lef", nargs="+", default=[
        os.path.join(platform_lef, "sg13g2_stdcell.lef"),
        os.path.join(sram_lef, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
        os.path.join(sram_lef, "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")])
    parser.add_argument("--out", default=os.path.join(build, "physchecks", "flat_ir"))
    args = parser.parse_args()

    report = [MODEL]
    power_files = [os.path.join(level, "power", "instances.tsv") for level in (args.top, args.partition)]
    missing = [path for path in [args.top_def, args.partition_def, args.config, args.tech_lef] + args.lef + power_files
               if not os.path.exists(path)]
    for path in missing:
        fail(f"{path} does not exist")
    if missing:
        finish(args, report)

    try:
        layers, tech_vias = read_tech(args.tech_lef)
        macros = read_macros(args.lef)
        with open(args.config, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        top_power, partition_power = (read_power(path) for path in power_files)
        top = read_def(args.top_def, layers, tech_vias)
        partition = read_def(args.partition_def, layers, tech_vias)
    except (InputError, OSError, tomllib.TOMLDecodeError, ValueError, IndexError) as error:
        fail(str(error))
        finish(args, report)

    for design, power in ((top, top_power), (partition, partition_power)):
        names = {name for name, _, _ in design["components"]}
        absent = [name for name, watts in power.items() if watts > 0 and name not in names]
        if absent:
            fail(f"{len(absent)} instances with power are not in {design['path']}, e.g. {absent[0]}")
    top_mw = 1000.0 * sum(top_power.values())
    partition_mw = 1000.0 * sum(partition_power.values())
    line = (f"workload power: top {top_mw:.2f} mW, partition {partition_mw:.2f} mW a copy, "
            f"{top_mw + COPIES * partition_mw:.2f} mW in all")
    record(report, line)
    report.append("")

    for net in NETS:
        try:
            points = sources.get(net)
            if not points:
                raise InputError(f"{args.config} gives no [power] sources for {net}")
            half = round(TAP_UM * 500)
            taps = [(layer, numpy.array([round(x * 1000) - half, round(y * 1000) - half,
                                         round(x * 1000) + half, round(y * 1000) + half])) for layer, x, y in points]
            wires, vias, loads, owners, placements = gather(net, top, partition, macros, top_power, partition_power)
            network = Network(layers, wires, vias, loads, taps)
        except InputError as error:
            fail(f"{net}: {error}")
            continue
        line = (f"{net}: {len(wires)} wires, {len(vias)} vias, {len(loads)} loads drawing "
                f"{1000 * network.total:.2f} mA, {network.count} nodes, {len(network.edge_a)} resistors")
        record(report, line)
        off_grid = [point for point, nodes in zip(points, network.tap_nodes) if not len(nodes)]
        for layer, x, y in off_grid:
            fail(f"{net} tap at ({x:.2f}, {y:.2f}) touches no {layer} wire of {net}")
        if off_grid:
            continue

        try:
            result, stranded = solve(network)
        except ArithmeticError as error:
            fail(f"{net}: {error}")
            continue
        if result is None:
            first = int(stranded[0])
            fail(f"{net}: {len(stranded)} load nodes have no path to a tap, e.g. "
                 f"{network.load_names.get(first, 'a load')} at ({um(network.node_x[first])}, "
                 f"{um(network.node_y[first])})")
            continue
        error = kirchhoff_error(network, result)
        line = (f"{net}: {result['mesh']} mesh nodes after chain elimination, {result['iterations']} iterations, "
                f"largest node current error {error:.1e} of the total")
        record(report, line)
        if not error <= KCL_TOLERANCE:
            fail(f"{net}: the solution misses Kirchhoff's current law by {error:.1e} of the total current")
            continue
        judge(net, network, result, owners, placements, report)
        # every node's drop, for the map that scripts/ir_map.py draws
        os.makedirs(args.out, exist_ok=True)
        numpy.savez_compressed(os.path.join(args.out, f"drop_{net}.npz"), x=network.node_x, y=network.node_y,
                               drop=result["drop"], layer=network.node_layer)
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
