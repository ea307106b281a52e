#!/usr/bin/env python3
"""Usage: check_top_floorplan.py [--floorplan] PLACED.odb [--config flow/baeza_bpa/config.mk]

With --floorplan the database is the floorplan's, before the top's own chains
are stitched at placement: chains 8 and 9, the flops on no chain and the scan
enables are then not judged, and the check says so."""

import re
import sys

from check_floorplan import (arguments, check_layers, check_outline, check_supply_pins, fail, faces, finish,
                             is_fixed, note, settings, signal_pins, um)

ASPECT = 1.5
# one row of 3.78 um in about 3,047 um of height
ASPECT_TOLERANCE = 0.002
SIDE_MARGIN_UM = (55.0, 65.0)
SOUTH_MARGIN_MIN_UM = 40.0
MARGIN_TOLERANCE_UM = 0.5
CHANNEL_MAX_UM = 30.0
# the southern channel carries the 25 test nets and a reg_clk trunk upright,
# and at 29.6 um one of its cells overflowed on Metal4 before the vertical
# layers kept 15% there: a much narrower channel does not route
CHANNEL_MIN_UM = 25.0
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_END_TOLERANCE_UM = 1.0
RANGE_BUFFER = re.compile(r"u_range_buffer\.")
OUTPUT_BUFFER = re.compile(r"u_output_path\.u_buffer\.")
TOP_ROUTING_LAYER = "TopMetal1"
TAP_LAYER = "TopMetal2"
TAP_TOLERANCE_UM = 0.01

SCAN_CHAINS = 10
PARTITION_CHAINS = 2
LOCKUP = "sg13g2_dllrq_1"
SYNC_FIRST_STAGE = re.compile(r"stage1")

# north row west to east, then south row
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")


def on_edge(die, box, edge):
    return {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
            "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}[edge]


def check_partitions(block, config):
    insts = [block.findInst(name) for name in PARTITIONS]
    missing = [name for name, inst in zip(PARTITIONS, insts) if inst is None
               or inst.getMaster().getName() != "bpa_partition"]
    if missing:
        fail(f"no bpa_partition instance {', '.join(missing)}")
        return None
    north_west, north_east, south_west, south_east = [inst.getBBox() for inst in insts]
    spine = (max(south_west.yMax(), south_east.yMax()), min(north_west.yMin(), north_east.yMin()))
    note(f"spine {um(block, spine[0]):.2f} to {um(block, spine[1]):.2f} um")
    if spine[1] <= spine[0]:
        fail("the north row of partitions does not lie north of the south row")
        return None
    for inst in insts:
        name = inst.getName()
        wanted = "R0" if name in PARTITIONS[:2] else "MX"
        if inst.getOrient() != wanted:
            fail(f"{name} is {inst.getOrient()}, not {wanted}")
        if not is_fixed(inst):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if not faces(inst, sum(spine) / 2):
            fail(f"{name} has its pin edge away from the spine")

    for row, west, east in (("north", north_west, north_east), ("south", south_west, south_east)):
        channel = um(block, east.xMin() - west.xMax())
        note(f"{row} channel {channel:.2f} um")
        if not CHANNEL_MIN_UM <= channel <= CHANNEL_MAX_UM:
            fail(f"{row} channel is {channel:.2f} um, not from {CHANNEL_MIN_UM} to {CHANNEL_MAX_UM} um")

    # margins against the flow's settings
    die = block.getDieArea()
    side = float(config["TOP_MARGIN_WEST"])
    south = float(config["TOP_MARGIN_SOUTH"])
    margins = (
        ("west", um(block, min(north_west.xMin(), south_west.xMin()) - die.xMin()), side),
        ("east", um(block, die.xMax() - max(north_east.xMax(), south_east.xMax())), side),
        ("south", um(block, min(south_west.yMin(), south_east.yMin()) - die.yMin()), south),
    )
    for edge, margin, setting in margins:
        note(f"{edge} margin {margin:.2f} um")
        if abs(margin - setting) > MARGIN_TOLERANCE_UM:
            fail(f"{edge} margin is {margin:.2f} um, the flow sets {setting} um")
    if not SIDE_MARGIN_UM[0] <= side <= SIDE_MARGIN_UM[1]:
        fail(f"side margin {side} um is outside {SIDE_MARGIN_UM[0]} to {SIDE_MARGIN_UM[1]} um")
    if south < SOUTH_MARGIN_MIN_UM:
        fail(f"south margin {south} um is below {SOUTH_MARGIN_MIN_UM} um")
    return insts, spine


def check_srams(block, partitions, spine):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    tolerance = int(SRAM_END_TOLERANCE_UM * block.getDbUnitsPerMicron())
    west_end = min(inst.getBBox().xMin() for inst in partitions)
    east_end = max(inst.getBBox().xMax() for inst in partitions)
    ends = {"west": 0, "east": 0}
    for inst in srams:
        name = inst.getName()
        box = inst.getBBox()
        if RANGE_BUFFER.match(name):
            end = "west"
            offset = box.xMin() - west_end
        elif OUTPUT_BUFFER.match(name):
            end = "east"
            offset = east_end - box.xMax()
        else:
            fail(f"{name} belongs to neither SRAM pair")
            continue
        ends[end] += 1
        if abs(offset) > tolerance:
            fail(f"{name} is {um(block, offset):.2f} um from the {end} end of the spine")
        if box.yMin() < spine[0] or box.yMax() > spine[1]:
            fail(f"{name} reaches out of the spine")
        if not is_fixed(inst):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if not faces(inst, sum(spine) / 2):
            fail(f"{name} has its pin edge away from the spine's logic")
    note(f"{ends['west']} SRAMs at the west end, {ends['east']} at the east end")
    if ends != {"west": 2, "east": 2}:
        fail(f"expected two SRAMs at each end of the spine, found {ends['west']} and {ends['east']}")


def check_pins(block, partitions, spine, config):
    die = block.getDieArea()
    south_west = partitions[2].getBBox()
    south_east = partitions[3].getBBox()
    sides = (
        ("clock and reset", r"clk|rst_n", "south", (die.xMin(), south_west.xMin())),
        ("chirp input", r"s_axis_.*", "west", spine),
        ("magnitude output", r"m_axis_.*", "east", spine),
        ("register", r"reg_.*", "south", ((die.xMin() + die.xMax()) // 2, die.xMax())),
        ("test", r"test_mode|scan_en|scan_in.*|scan_out.*|bist_mode|bist_done|bist_fail", "south",
         (south_west.xMax(), south_east.xMin())),
    )
    misplaced = {group: [] for group, _, _, _ in sides}
    for name, box in signal_pins(block, config["MAX_ROUTING_LAYER"]):
        side = [(group, edge, span) for group, pattern, edge, span in sides if re.fullmatch(pattern, name)]
        if not side:
            fail(f"pin {name} has no side in the floorplan")
            continue
        group, edge, span = side[0]
        low, high = (box.xMin(), box.xMax()) if edge in ("south", "north") else (box.yMin(), box.yMax())
        if not on_edge(die, box, edge):
            misplaced[group].append(f"{name} is not on the {edge} edge")
        elif low < span[0] or high > span[1]:
            misplaced[group].append(f"{name} at {um(block, low):.2f} um lies outside {um(block, span[0]):.2f} "
                                    f"to {um(block, span[1]):.2f} um on the {edge} edge")
    for group, problems in misplaced.items():
        if problems:
            fail(f"{len(problems)} {group} pins are misplaced, e.g. {problems[0]}")


def check_taps(block, config):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    size = int(round(float(config["TOP_TAP_SIZE"]) * dbu))
    step = float(config["TOP_TAP_STEP"]) * dbu
    tolerance = TAP_TOLERANCE_UM * dbu
    places = [("north", 1), ("north", 3), ("north", 5), ("south", 2), ("south", 4)]
    for net, shift in (("VDD", 0), ("VSS", step)):
        term = block.findBTerm(net)
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()] if term else []
        note(f"{net}: {len(boxes)} supply pins")
        if len(boxes) != len(places):
            fail(f"{net} has {len(boxes)} supply pins, not {len(places)} taps")
        for edge, sixths in places:
            x = die.xMin() + die.dx() * sixths / 6 + shift
            if not any(box.getTechLayer().getName() == TAP_LAYER and on_edge(die, box, edge)
                       and box.getDX() == size and box.getDY() == size
                       and abs((box.xMin() + box.xMax()) / 2 - x) <= tolerance for box in boxes):
                fail(f"{net} has no {um(block, size):g} um {TAP_LAYER} tap at x = {um(block, x):.2f} um "
                     f"on the {edge} edge")


def driver(net):
    """The port or cell that drives net, through buffers and inverters, with the pin it drives from."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName(), None)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        gated = master.startswith("sg13g2_and2") and re.match(r"scan_out_(\d+_)?gate", inst.getName())
        if not gated and not re.match(r"sg13g2_(buf|inv|dlygate)", master):
            return ("cell", inst, drivers[0].getMTerm().getName())
        net = inst.findITerm("A").getNet()
    return None


def clock_of(inst, pin):
    source = driver(inst.findITerm(pin).getNet())
    return source[1] if source and source[0] == "port" else None


def check_own_chain(block, chain, seen):
    """Walks chain 8 or 9 back from its scan_out port, over flops and lockup latches."""
    source = driver(block.findBTerm(f"scan_out[{chain}]").getNet())
    cells = []
    while source is not None and source[0] == "cell":
        inst = source[1]
        master = inst.getMaster().getName()
        if inst.getName() in seen:
            fail(f"chain {chain} meets {inst.getName()} twice")
            return
        seen.add(inst.getName())
        if master.startswith("sg13g2_sdf"):
            cells.append((inst, clock_of(inst, "CLK"), "flop"))
            source = driver(inst.findITerm("SCD").getNet())
        elif master == LOCKUP:
            cells.append((inst, clock_of(inst, "GATE_N"), "latch"))
            source = driver(inst.findITerm("D").getNet())
        else:
            break
    if source is None or source[:2] != ("port", f"scan_in[{chain}]"):
        fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        return
    cells.reverse()
    latches = sum(1 for cell in cells if cell[2] == "latch")
    note(f"chain {chain}: {len(cells) - latches} flops and {latches} lockup latches")
    if any(clock not in ("clk", "reg_clk") for _, clock, _ in cells):
        fail(f"chain {chain} holds a cell clocked by neither clk nor reg_clk")
        return

    # a domain change only behind a latch of the earlier domain
    for index in range(1, len(cells)):
        (before, before_clock, before_kind), (after, after_clock, after_kind) = cells[index - 1], cells[index]
        if after_kind == "flop" and before_clock != after_clock and before_kind != "latch":
            fail(f"chain {chain} passes from {before_clock} to {after_clock} at {after.getName()} without a lockup latch")
        if after_kind == "latch" and after_clock != before_clock:
            fail(f"lockup latch {after.getName()} is not clocked by the domain before it")
    exposed = [cells[-1]] + [cells[index - 1] for index in range(1, len(cells)) if cells[index][2] == "latch"]
    for inst, _, kind in exposed:
        if kind == "flop" and SYNC_FIRST_STAGE.search(inst.getName()):
            fail(f"chain {chain} ends on or leaves through the synchronizer stage {inst.getName()}")


def check_scan(block, stitched=True):
    seen = set()
    for chain in range(SCAN_CHAINS):
        port_out = block.findBTerm(f"scan_out[{chain}]")
        if port_out is None or port_out.getNet() is None:
            fail(f"chain {chain} has no scan_out port")
            continue
        if chain >= len(PARTITIONS) * PARTITION_CHAINS:
            if stitched:
                check_own_chain(block, chain, seen)
            else:
                note(f"chain {chain}: not judged, the top's own chains are stitched at placement")
            continue
        name = PARTITIONS[chain // PARTITION_CHAINS]
        inner = chain % PARTITION_CHAINS
        source = driver(port_out.getNet())
        if source is None or source[0] != "cell" or source[1].getName() != name or source[2] != f"scan_out[{inner}]":
            fail(f"scan_out[{chain}] is not driven by {name}/scan_out[{inner}]")
            continue
        if driver(source[1].findITerm(f"scan_in[{inner}]").getNet()) != ("port", f"scan_in[{chain}]", None):
            fail(f"{name}/scan_in[{inner}] is not driven by scan_in[{chain}]")
        else:
            note(f"chain {chain}: through {name} chain {inner}")
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain_flops = [inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_df", inst.getMaster().getName())]
    if plain_flops:
        fail(f"{len(plain_flops)} flops are not scan flops, e.g. {plain_flops[0]}")
    if not stitched:
        note(f"{len(scan_flops)} scan flops: their chains and scan enables not judged before placement")
        return
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in seen]
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, e.g. {missing[0]}")
    for inst in scan_flops:
        if driver(inst.findITerm("SCE").getNet()) != ("port", "scan_en", None):
            fail(f"{inst.getName()} does not take scan_en")
            break


def main():
    stitched = "--floorplan" not in sys.argv
    if not stitched:
        sys.argv.remove("--floorplan")
    args, block = arguments("baeza_bpa")
    config = settings(args.config)
    check_outline(block, ASPECT, ASPECT_TOLERANCE)
    placed = check_partitions(block, config)
    if placed:
        check_srams(block, *placed)
        check_pins(block, *placed, config)
    check_taps(block, config)
    check_supply_pins(block)
    check_scan(block, stitched)
    check_layers(config, TOP_ROUTING_LAYER)
    finish()


if __name__ == "__main__":
    main()
