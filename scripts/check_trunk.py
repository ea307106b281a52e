#!/usr/bin/env python3
"""Usage: check_trunk.py [--odb 6_final.odb] [--out DIR]"""

import argparse
import os
import re
import sys

from check_floorplan import fail, failures, load, note
import odb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
WIDTH_FACTOR = 2.0

# nets named after the buffers of the trunk and the H, from the corner to the branch points
TRUNK = re.compile(r"clk_(entry|trunk|h_root|h_west|h_east)_\d+(_X)?")
LEG = re.compile(r"clk_h_(west|east)_(north|south)_\d+(_X)?")
PARTS = ("entry", "trunk", "h_root", "h_west", "h_east")

# Pin access may use the layer's own width: a narrow segment is allowed
# within this distance of a pin of the net and up to this length.
PIN_REACH_UM = 1.0
PIN_ACCESS_UM = 5.0


def gap(first, second):
    dx = max(second.xMin() - first.xMax(), first.xMin() - second.xMax(), 0)
    dy = max(second.yMin() - first.yMax(), first.yMin() - second.yMax(), 0)
    return max(dx, dy)


def segments(net):
    """Layer and box of every wire segment of the net, vias and patches left out."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            found.append((shape.layer, shape.shape.getBox()))
    return found


def check_net(block, net, stats):
    """Narrow segments of the net, outside pin access."""
    dbu = block.getDbUnitsPerMicron()
    pins = [iterm.getBBox() for iterm in net.getITerms()]
    pins += [pin.getBBox() for term in net.getBTerms() for pin in term.getBPins()]
    narrow = []
    length = 0.0
    for layer, box in segments(net):
        width = min(box.dx(), box.dy())
        span = max(box.dx(), box.dy()) / dbu
        length += span
        stats["widths"].setdefault(layer.getName(), set()).add(width / dbu)
        least = WIDTH_FACTOR * (layer.getMinWidth() or layer.getWidth())
        if width >= least:
            continue
        near = min((gap(box, pin) for pin in pins), default=None)
        if near is not None and near <= PIN_REACH_UM * dbu and span <= PIN_ACCESS_UM:
            stats["pin access"] += 1
            continue
        narrow.append(f"{layer.getName()} {width / dbu:.2f} um wide, {span:.2f} um long at "
                      f"({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f})")
    return length, narrow


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(ROOT, "build", "flowtop", "results", "ihp-sg13g2", "baeza_bpa",
                                                      "base", "6_final.odb"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "physchecks", "trunk"))
    args = parser.parse_args()
    lines = []

    def say(text):
        note(text)
        lines.append(text)

    if not os.path.exists(args.odb):
        fail(f"{args.odb} does not exist")
        finish(args, lines)
    _, block = load(args.odb)
    if block is None or block.getName() != "baeza_bpa":
        fail(f"{args.odb} holds {block.getName() if block else 'no block'}, not baeza_bpa")
        finish(args, lines)

    port = block.findBTerm("clk")
    root = port.getNet() if port else None
    trunk = [net for net in block.getNets() if TRUNK.fullmatch(net.getName())]
    legs = [net for net in block.getNets() if LEG.fullmatch(net.getName())]
    if root is None or not trunk:
        fail("the clock trunk cannot be found: no clk port net or no net named after a trunk buffer")
        finish(args, lines)
    found = {part: [net for net in trunk if net.getName().startswith(f"clk_{part}_")] for part in PARTS}
    for part, nets in found.items():
        if not nets:
            fail(f"the trunk has no clk_{part}_* net")

    stats = {"pin access": 0, "widths": {}}
    total = 0.0
    for net in [root] + sorted(trunk, key=lambda net: net.getName()):
        driver = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if net is not root and driver != [re.sub(r"_X$", "", net.getName())]:
            fail(f"{net.getName()} is driven by {', '.join(driver) or 'nothing'}, not by the buffer of its name")
        if net.getWire() is None:
            fail(f"{net.getName()} is not routed")
            continue
        length, narrow = check_net(block, net, stats)
        total += length
        if narrow:
            fail(f"{net.getName()}: {len(narrow)} segments below {WIDTH_FACTOR:g} times the minimum width, "
                 f"e.g. {narrow[0]}")
    say(f"trunk: {len(trunk) + 1} nets from the clk pin to the branch points, {total:.0f} um of wire, "
        f"{stats['pin access']} pin access segments at the layer's own width")
    for layer, widths in sorted(stats["widths"].items()):
        say(f"trunk on {layer}: widths {', '.join(f'{width:.2f}' for width in sorted(widths))} um")

    narrow_legs = 0
    for net in legs:
        if net.getWire() is not None:
            narrow_legs += len(check_net(block, net, {"pin access": 0, "widths": {}})[1])
    say(f"legs to the partition pins: {len(legs)} nets, {narrow_legs} segments below {WIDTH_FACTOR:g} times "
        f"the minimum width outside pin access")
    finish(args, lines)


def finish(args, lines):
    verdict = f"CHECK trunk FAIL ({len(failures)} failures)" if failures else "CHECK trunk PASS"
    print(verdict)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(f"{args.odb}\n\n" + "\n".join(lines + ["FAIL " + message for message in failures] + [verdict, ""]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
