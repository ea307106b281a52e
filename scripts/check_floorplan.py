#!/usr/bin/env python3
"""Usage: check_floorplan.py PLACED.odb [--config flow/bpa_partition/config.mk]"""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # odb is only importable inside OpenROAD's own interpreter
    if os.environ.get("CHECK_FLOORPLAN_INNER"):
        sys.exit("check_floorplan: no odb module in openroad -python")
    os.environ["CHECK_FLOORPLAN_INNER"] = "1"
    command = ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(sys.argv[0])] + sys.argv[1:]
    sys.exit(subprocess.call(command))

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.0
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
KEEPOUT_UM = 10.0
CLOCK_TOLERANCE_UM = 2.0
TOP_ROUTING_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
CHAINS = 2
SYNC_FIRST_STAGE = re.compile(r"stage1")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("     " + message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith("sg13g2_fill"):
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / core_area


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def check_utilization(placed_path, block):
    # the start is the floorplan beside the placed database, before placement repair
    floorplan_path = os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")
    if os.path.exists(floorplan_path):
        _, start_block = load(floorplan_path)
        start = utilization(start_block)
        source = "floorplan"
    else:
        start = utilization(block)
        source = "given database"
    placed = utilization(block)
    note(f"utilization {start:.2f}% at the start ({source}), {placed:.2f}% placed")
    if abs(start - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {start:.2f}% is not within {UTILIZATION_TOLERANCE} of {UTILIZATION_PCT}%")


def check_outline(block, aspect=ASPECT, tolerance=0.02):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    note(f"outline {um(block, die.dx()):.2f} x {um(block, die.dy()):.2f} um, {ratio:.3f}:1")
    if abs(ratio - aspect) > tolerance:
        fail(f"outline is {ratio:.3f}:1, not within {tolerance} of {aspect}:1")


def signal_pin_centre(master):
    xs = []
    ys = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = mterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    return sum(xs) / len(xs), sum(ys) / len(ys)


def faces(inst, y):
    """True when the signal pins of inst lie on the side of its middle towards y."""
    _, pin_y = signal_pin_centre(inst.getMaster())
    point = odb.Point(0, int(pin_y))
    inst.getTransform().apply(point)
    box = inst.getBBox()
    middle = (box.yMin() + box.yMax()) / 2
    return (point.y() - middle) * (y - middle) > 0


def is_fixed(inst):
    return inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")


def check_macros(block):
    core = block.getCoreArea()
    centre_y = (core.yMin() + core.yMax()) / 2
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    if len(macros) != 4:
        fail(f"expected 4 bank macros, found {len(macros)}")
    corners = set()
    blockages = [b.getBBox() for b in block.getBlockages()]
    keepout = int(KEEPOUT_UM * block.getDbUnitsPerMicron())
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        orient = inst.getOrient()
        west = box.xMin() == core.xMin()
        east = box.xMax() == core.xMax()
        south = box.yMin() == core.yMin()
        north = box.yMax() == core.yMax()
        if not ((west or east) and (south or north)):
            fail(f"{name} is not flush with a core corner")
            continue
        corners.add((west, south))
        wanted = "MX" if south else "R0"
        if orient != wanted:
            fail(f"{name} is {orient}, the {'south' if south else 'north'} pair must be {wanted}")
        if not is_fixed(inst):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if not faces(inst, centre_y):
            fail(f"{name} has its pin edge away from the centre")

        # keep-out on the inner sides
        inner = odb.Rect(
            max(box.xMin() - keepout, core.xMin()), max(box.yMin() - keepout, core.yMin()),
            min(box.xMax() + keepout, core.xMax()), min(box.yMax() + keepout, core.yMax()))
        if not any(b.xMin() <= inner.xMin() and b.yMin() <= inner.yMin()
                   and b.xMax() >= inner.xMax() and b.yMax() >= inner.yMax() for b in blockages):
            fail(f"{name} has no {KEEPOUT_UM} um keep-out")
        for other in block.getInsts():
            if other.getMaster().isBlock() or not other.isPlaced():
                continue
            cell = other.getBBox()
            if (cell.xMax() > inner.xMin() and cell.xMin() < inner.xMax()
                    and cell.yMax() > inner.yMin() and cell.yMin() < inner.yMax()):
                fail(f"{other.getName()} lies in the keep-out of {name}")
                break
    if len(corners) != 4 and len(macros) == 4:
        fail("the bank macros do not fill the four corners")


def signal_pins(block, top_layer):
    """The name and first shape of every placed signal port, after failing those unplaced or too high."""
    top_level = block.getTech().findLayer(top_layer).getRoutingLevel()
    shapes = []
    for bterm in [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]:
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
            fail(f"pin {name} is not placed")
            continue
        box = pins[0].getBoxes()[0]
        if box.getTechLayer().getRoutingLevel() > top_level:
            fail(f"pin {name} is on {box.getTechLayer().getName()}, above {top_layer}")
        shapes.append((name, box))
    note(f"{len(shapes)} signal pins placed")
    return shapes


def check_pins(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    low = core.xMin()
    high = core.xMax()
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO:
            continue
        box = inst.getBBox()
        if box.yMin() != core.yMin():
            continue
        if box.xMax() < (core.xMin() + core.xMax()) / 2:
            low = max(low, box.xMax())
        else:
            high = min(high, box.xMin())
    note(f"pin gap {um(block, low):.1f} to {um(block, high):.1f} um on the south edge")
    for name, box in signal_pins(block, TOP_ROUTING_LAYER):
        if box.yMin() != die.yMin():
            fail(f"pin {name} is not on the south edge")
        elif box.xMin() < low or box.xMax() > high:
            fail(f"pin {name} at x = {um(block, box.xMin()):.1f} um is outside the gap between the south macros")
        if name == "clk":
            centre = (box.xMin() + box.xMax()) / 2
            offset = um(block, abs(centre - (die.xMin() + die.xMax()) / 2))
            if offset > CLOCK_TOLERANCE_UM:
                fail(f"clk is {offset:.1f} um from the centre of the south edge")


def check_supply(block):
    die = block.getDieArea()
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        straps = 0
        if net is None:
            fail(f"no {net_name} net")
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if (box.getTechLayer().getName() == SUPPLY_PIN_LAYER
                            and box.yMin() <= die.yMin() and box.yMax() >= die.yMax()):
                        straps += 1
        note(f"{net_name}: {straps} {SUPPLY_PIN_LAYER} pins over the whole height")
        if straps == 0:
            fail(f"{net_name} has no {SUPPLY_PIN_LAYER} supply pin over the whole height")


def check_supply_pins(block):
    loose = [inst.getName() for inst in block.getInsts()
             for iterm in inst.getITerms()
             if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    if loose:
        fail(f"{len(loose)} supply pins are on no net, e.g. on {loose[0]}")


def check_layers(config, top_layer=TOP_ROUTING_LAYER):
    if config.get("MIN_ROUTING_LAYER") != "Metal2" or config.get("MAX_ROUTING_LAYER") != top_layer:
        fail(f"routing layers are {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, "
             f"not Metal2 to {top_layer} above the Metal1 rails")


# scan_out gated by scan_en in the flow
SCAN_OUT_GATE = re.compile(r"scan_out_(\d+_)?gate")


def source_of(net):
    """The port, scan flop or other cell that drives net, through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_sdf"):
            return ("flop", inst)
        if master.startswith("sg13g2_and2") and SCAN_OUT_GATE.match(inst.getName()):
            net = inst.findITerm("A").getNet()
            continue
        if not re.match(r"sg13g2_(buf|inv|dlygate)", master):
            return ("cell", inst)
        net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
    return None


def check_scan(block):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if re.match(r"sg13g2_df", inst.getMaster().getName())]
    if plain_flops:
        fail(f"{len(plain_flops)} flops are not scan flops, e.g. {plain_flops[0]}")
    seen = set()
    for chain in range(CHAINS):
        port_out = block.findBTerm(f"scan_out[{chain}]")
        if port_out is None or port_out.getNet() is None:
            fail(f"chain {chain} has no scan_out port")
            continue
        source = source_of(port_out.getNet())
        last = source[1] if source and source[0] == "flop" else None
        length = 0
        while source is not None and source[0] == "flop":
            inst = source[1]
            if inst.getName() in seen:
                fail(f"chain {chain} meets {inst.getName()} twice")
                break
            seen.add(inst.getName())
            length += 1
            source = source_of(inst.findITerm("SCD").getNet())
        note(f"chain {chain}: {length} flops")
        if source != ("port", f"scan_in[{chain}]"):
            fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        if last is not None and SYNC_FIRST_STAGE.search(last.getName()):
            fail(f"chain {chain} ends on the synchronizer stage {last.getName()}")
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in seen]
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, e.g. {missing[0]}")
    for inst in scan_flops:
        if source_of(inst.findITerm("SCE").getNet()) != ("port", "scan_en"):
            fail(f"{inst.getName()} does not take scan_en")
            break


def arguments(design):
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "flow", design, "config.mk"))
    args = parser.parse_args()
    if not os.path.exists(args.odb):
        sys.exit(f"check_floorplan: {args.odb} does not exist")
    _, block = load(args.odb)
    if block is None:
        sys.exit(f"check_floorplan: {args.odb} holds no block")
    if block.getName() != design:
        sys.exit(f"check_floorplan: {args.odb} holds {block.getName()}, not {design}")
    return args, block


def finish():
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


def main():
    args, block = arguments("bpa_partition")
    check_utilization(args.odb, block)
    check_outline(block)
    check_macros(block)
    check_pins(block)
    check_supply(block)
    check_supply_pins(block)
    check_layers(settings(args.config))
    check_scan(block)
    finish()


if __name__ == "__main__":
    main()
