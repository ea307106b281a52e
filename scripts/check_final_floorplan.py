#!/usr/bin/env python3
"""Usage: check_final_floorplan.py [--partition 6_final.odb] [--top 6_final.odb] [--out DIR]"""

import argparse
import os
import sys

import check_floorplan as partition
import check_top_floorplan as top
from check_floorplan import fail, failures, load, note, um

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join("results", "ihp-sg13g2")
MARGIN_TOLERANCE_UM = 0.5


def areas(block):
    """Core area, macro area and standard-cell area, in dbu squared."""
    core = block.getCoreArea()
    macros = 0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith("sg13g2_fill"):
            continue
        if master.isBlock():
            macros += master.getWidth() * master.getHeight()
        else:
            cells += master.getWidth() * master.getHeight()
    return core.dx() * core.dy(), macros, cells


class Copy:
    """Standard output, kept for the report as well."""

    def __init__(self, stream):
        self.stream = stream
        self.text = []

    def write(self, text):
        self.text.append(text)
        return self.stream.write(text)

    def flush(self):
        self.stream.flush()


def report_utilization(level, block):
    core, macros, cells = areas(block)
    note(f"{level}: utilization {100.0 * (macros + cells) / core:.2f}% (cells and macros over the core), "
         f"standard cells {100.0 * cells / (core - macros):.2f}% of the core outside the macros")


def open_block(path, design):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
        return None
    _, block = load(path)
    if block is None or block.getName() != design:
        fail(f"{path} holds {block.getName() if block else 'no block'}, not {design}")
        return None
    return block


def check_partition(path):
    block = open_block(path, "bpa_partition")
    if block is None:
        return
    config = partition.settings(os.path.join(ROOT, "flow", "bpa_partition", "config.mk"))
    partition.check_utilization(path, block)
    partition.check_outline(block)
    partition.check_macros(block)
    partition.check_pins(block)
    partition.check_supply(block)
    partition.check_supply_pins(block)
    partition.check_layers(config)
    partition.check_scan(block)
    report_utilization("bpa_partition", block)


def check_top(path):
    block = open_block(path, "baeza_bpa")
    if block is None:
        return
    config = partition.settings(os.path.join(ROOT, "flow", "baeza_bpa", "config.mk"))
    top.check_outline(block, top.ASPECT, top.ASPECT_TOLERANCE)
    placed = top.check_partitions(block, config)
    if placed:
        top.check_srams(block, *placed)
        top.check_pins(block, *placed, config)

        # the north margin is the rest of the height rounded up to whole rows
        instances, _ = placed
        north = um(block, block.getDieArea().yMax() - max(inst.getBBox().yMax() for inst in instances))
        wanted = float(config["TOP_MARGIN_NORTH"])
        note(f"north margin {north:.2f} um")
        if north < wanted - MARGIN_TOLERANCE_UM:
            fail(f"north margin is {north:.2f} um, the flow sets at least {wanted} um")
    top.check_taps(block, config)
    top.check_supply_pins(block)
    top.check_layers(config, top.TOP_ROUTING_LAYER)
    report_utilization("baeza_bpa", block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default=os.path.join(ROOT, "build", "flow", "bpa_partition", RESULTS,
                                                            "bpa_partition", "base", "6_final.odb"))
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "flowtop", RESULTS, "baeza_bpa", "base",
                                                      "6_final.odb"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "physchecks", "final_floorplan"))
    args = parser.parse_args()

    output = Copy(sys.stdout)
    sys.stdout = output
    note(f"partition {args.partition}")
    check_partition(args.partition)
    note(f"top {args.top}")
    check_top(args.top)
    print(f"CHECK final_floorplan FAIL ({len(failures)} failures)" if failures else "CHECK final_floorplan PASS")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("".join(output.text))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
