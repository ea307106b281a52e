#!/usr/bin/env python3
"""Usage: phys_selftest.py CHECK [--top DIR] [--partition DIR] [--top-odb ODB] [--partition-odb ODB] [--out DIR]"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPTS = os.path.join(ROOT, "scripts")
PYTHON = os.environ.get("PYTHON_EXE", "python3")
SLOW = "slow_1p08V_125C"
DELAY_CELL = "sg13g2_dlygate4sd3_1"
DELAY_CELLS = 200
NEEDS_ODB = ("final-floorplan", "trunk")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def expect(name, command, patterns, log):
    """Runs a check that must fail, with every pattern in its output."""
    with open(log, "w") as handle:
        code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if code == 0:
        fail(f"{name}: the check passed on the bad input, see {log}")
        return
    for pattern in patterns:
        seen = re.search(pattern, text)
        if seen is None:
            fail(f"{name}: the check failed without '{pattern}', see {log}")
        else:
            print(f"     {name}: {text[text.rfind(chr(10), 0, seen.start()) + 1:text.find(chr(10), seen.end())]}")


def fresh(path):
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def link(source, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    os.symlink(os.path.abspath(source), target)


def require(*paths):
    missing = [path for path in paths if not os.path.exists(path)]
    for path in missing:
        fail(f"{path} does not exist, so the bad input cannot be built")
    return not missing


# netlist edits

STATEMENT = re.compile(r"\n\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.DOTALL)


def connection(pin, text):
    found = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\s*\)", text)
    return found.group(1) if found else None


def partition_outputs(netlist):
    with open(netlist) as handle:
        return set(re.findall(r"^\s*output\s+(\w+)\s*;", handle.read(), re.MULTILINE))


def pick_flop(text, outputs):
    """A flop of the top, preferably one that takes a partition's output straight."""
    crossing = set()
    for match in STATEMENT.finditer(text):
        if match.group(1) == "bpa_partition":
            for port in outputs:
                net = connection(port, match.group(3))
                if net:
                    crossing.add(net.strip())
    first = None
    for match in STATEMENT.finditer(text):
        if not match.group(1).startswith("sg13g2_sdf"):
            continue
        data = connection("D", match.group(3))
        if data and data.strip() in crossing:
            return match
        first = first or match
    return first


def delay_chain(text, match, pin, tag):
    """Puts DELAY_CELLS delay cells in front of pin of the instance in match."""
    body = match.group(3)
    net = connection(pin, body)
    chain = [f"selftest_{tag}_{k}" for k in range(DELAY_CELLS)]
    edited = body.replace(f".{pin}({net})", f".{pin}({chain[-1]})", 1)
    start = match.start(3)
    text = text[:start] + edited + text[match.end(3):]
    cells = []
    previous = net
    for name in chain:
        cells.append(f" {DELAY_CELL} {name}_cell (.A({previous}), .X({name}));\n")
        previous = name
    wires = "".join(f" wire {name};\n" for name in chain)
    first_wire = text.index("\n wire ") + 1
    text = text[:first_wire] + wires + text[first_wire:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(cells) + text[end:]
    instance = match.group(2).strip().lstrip("\\")
    return text, f"{instance}/{pin}"


def bad_export(source, target, netlist_text=None, keep_spefs=True):
    """A copy of a sign-off export, by links, with the netlist replaced if given."""
    fresh(target)
    if netlist_text is None:
        link(os.path.join(source, "layout", "final.v"), os.path.join(target, "layout", "final.v"))
    else:
        os.makedirs(os.path.join(target, "layout"))
        with open(os.path.join(target, "layout", "final.v"), "w") as handle:
            handle.write(netlist_text)
    parasitics = os.path.join(source, "parasitics")
    os.makedirs(os.path.join(target, "parasitics"))
    if keep_spefs and os.path.isdir(parasitics):
        for name in os.listdir(parasitics):
            if name.endswith(".spef"):
                link(os.path.join(parasitics, name), os.path.join(target, "parasitics", name))


# cases

def flat_timing(args):
    out = fresh(os.path.join(args.out, "flat_timing"))
    top_netlist = os.path.join(args.top, "layout", "final.v")
    part_netlist = os.path.join(args.partition, "layout", "final.v")
    if not require(top_netlist, part_netlist):
        return
    check = [PYTHON, os.path.join(SCRIPTS, "flat_timing.py"), "--corners", SLOW]

    # the partition's slow parasitics dropped
    dropped = os.path.join(out, "dropped_partition")
    bad_export(args.partition, dropped, keep_spefs=False)
    expect("dropped partition SPEF", check + ["--top", args.top, "--partition", dropped, "--out",
                                              os.path.join(out, "dropped_run")],
           [rf"no parasitics for the partition at {SLOW}"], os.path.join(out, "dropped.log"))

    # a chain of delay cells in front of a flop of the top
    with open(top_netlist) as handle:
        text = handle.read()
    flop = pick_flop(text, partition_outputs(part_netlist))
    if flop is None:
        fail("no flop in the top netlist to slow down")
        return
    text, endpoint = delay_chain(text, flop, "D", "slow")
    slow = os.path.join(out, "slow_top")
    bad_export(args.top, slow, text)
    expect("slow path", check + ["--top", slow, "--partition", args.partition, "--out", os.path.join(out, "slow_run")],
           [rf"setup slack at {SLOW} is -[\d.]+ ns at {re.escape(endpoint)}"], os.path.join(out, "slow.log"))


def clock_tree(args):
    out = fresh(os.path.join(args.out, "clock_tree"))
    top_netlist = os.path.join(args.top, "layout", "final.v")
    part_netlist = os.path.join(args.partition, "layout", "final.v")
    if not require(top_netlist, part_netlist):
        return
    with open(top_netlist) as handle:
        text = handle.read()

    # one SRAM clock pin tied low, and one flop clocked late
    tied = re.search(r"\.A_BIST_CLK\((\\\S+ |[^()\s]+)\s*\)", text)
    if tied is None:
        fail("no A_BIST_CLK connection in the top netlist")
        return
    text = text[:tied.start()] + ".A_BIST_CLK(1'b0)" + text[tied.end():]
    flop = pick_flop(text, partition_outputs(part_netlist))
    if flop is None:
        fail("no flop in the top netlist to clock late")
        return
    text, sink = delay_chain(text, flop, "CLK", "late")
    bad = os.path.join(out, "late_top")
    bad_export(args.top, bad, text)
    command = [PYTHON, os.path.join(SCRIPTS, "check_clock_tree.py"), "--top", bad,
               "--partition", args.partition, "--out", os.path.join(out, "run")]
    expect("untied SRAM clock and late flop", command,
           [r"found 71 SRAM clock pins on a clock, not 72", rf"clk insertion is [\d.]+ ns, above 5.1 ns, at {re.escape(sink)}"],
           os.path.join(out, "clock_tree.log"))


def move(inst, dx):
    """Moves a fixed instance east and fixes it again."""
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + dx, y)
    inst.setPlacementStatus(status)


def final_floorplan(args):
    import odb
    out = fresh(os.path.join(args.out, "final_floorplan"))
    if not require(args.partition_odb, args.top_odb):
        return

    # a bank macro 20 um off its corner
    db = odb.dbDatabase.create()
    odb.read_db(db, args.partition_odb)
    block = db.getChip().getBlock()
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    move(macro, 20 * block.getDbUnitsPerMicron())
    partition = os.path.join(out, "partition", "6_final.odb")
    os.makedirs(os.path.dirname(partition))
    odb.write_db(db, partition)
    floorplan = os.path.join(os.path.dirname(args.partition_odb), "2_floorplan.odb")
    if os.path.exists(floorplan):
        link(floorplan, os.path.join(out, "partition", "2_floorplan.odb"))

    # the north-east partition 10 um east, which widens the north channel
    db = odb.dbDatabase.create()
    odb.read_db(db, args.top_odb)
    block = db.getChip().getBlock()
    moved = block.findInst("u_part1")
    if moved is None:
        fail(f"{args.top_odb} has no u_part1")
        return
    move(moved, 10 * block.getDbUnitsPerMicron())
    top = os.path.join(out, "top.odb")
    odb.write_db(db, top)

    command = [PYTHON, os.path.join(SCRIPTS, "check_final_floorplan.py"), "--partition", partition,
               "--top", top, "--out", os.path.join(out, "run")]
    expect("moved macro and partition", command,
           [rf"{re.escape(macro.getName())} is not flush with a core corner", r"north channel is [\d.]+ um"],
           os.path.join(out, "final_floorplan.log"))


def trunk(args):
    import odb
    out = fresh(os.path.join(args.out, "trunk"))
    if not require(args.top_odb):
        return
    db = odb.dbDatabase.create()
    odb.read_db(db, args.top_odb)
    block = db.getChip().getBlock()

    # a minimum-width piece laid along the middle of the trunk's longest segment
    longest = None
    for net in block.getNets():
        if not re.fullmatch(r"clk_trunk_\d+", net.getName()) or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                box = shape.shape.getBox()
                if longest is None or max(box.dx(), box.dy()) > longest[0]:
                    longest = (max(box.dx(), box.dy()), net, shape.layer, box)
    if longest is None:
        fail(f"{args.top_odb} has no routed clk_trunk net")
        return
    _, net, layer, box = longest
    piece = 20 * block.getDbUnitsPerMicron()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    if box.dx() >= box.dy():
        encoder.addPoint(x - piece // 2, y)
        encoder.addPoint(x + piece // 2, y)
    else:
        encoder.addPoint(x, y - piece // 2)
        encoder.addPoint(x, y + piece // 2)
    encoder.end()
    top = os.path.join(out, "top.odb")
    odb.write_db(db, top)

    command = [PYTHON, os.path.join(SCRIPTS, "check_trunk.py"), "--odb", top, "--out", os.path.join(out, "run")]
    expect("narrow trunk piece", command,
           [rf"{net.getName()}: \d+ segments below 2 times the minimum width, e\.g\. {layer.getName()} 0\.\d+ um wide, "
            r"20\.\d+ um long"],
           os.path.join(out, "trunk.log"))


def current_density(args):
    out = fresh(os.path.join(args.out, "current_density"))
    layout = os.path.join(args.partition, "layout", "final.odb")
    currents = os.path.join(args.partition, "ir", "VDD.current.csv")
    if not require(layout, currents, os.path.join(args.partition, "ir", "VSS.current.csv")):
        return

    # the partition's VDD currents a hundred times the workload's
    bad = os.path.join(out, "partition")
    link(layout, os.path.join(bad, "layout", "final.odb"))
    link(os.path.join(args.partition, "ir", "VSS.current.csv"), os.path.join(bad, "ir", "VSS.current.csv"))
    with open(currents) as source, open(os.path.join(bad, "ir", "VDD.current.csv"), "w") as target:
        target.write(source.readline())
        for line in source:
            head, _, current = line.rstrip("\n").rpartition(",")
            target.write(f"{head},{float(current) * 100:.3e}\n")
    command = [PYTHON, os.path.join(SCRIPTS, "check_current_density.py"), "--partition", bad,
               "--levels", "partition", "--out", os.path.join(out, "run")]
    expect("currents scaled a hundredfold", command, [r"partition: (strap|via) current density is [\d.]+% of the DC limit"],
           os.path.join(out, "current_density.log"))


def flat_ir(args):
    out = fresh(os.path.join(args.out, "flat_ir"))
    top_def = os.path.splitext(args.top_odb)[0] + ".def"
    partition_def = os.path.splitext(args.partition_odb)[0] + ".def"
    config = os.path.join(ROOT, "signoff", "baeza_bpa.toml")
    if not require(top_def, partition_def, config):
        return

    # every VDD tap 100 um beyond its die edge
    with open(config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    middle = sum(y for _, _, y in sources["VDD"]) / len(sources["VDD"])
    moved = [[layer, x, y + (100.0 if y > middle else -100.0)] for layer, x, y in sources["VDD"]]
    bad_config = os.path.join(out, "baeza_bpa.toml")
    with open(bad_config, "w") as handle:
        handle.write("[power]\n")
        for net, points in (("VDD", moved), ("VSS", sources["VSS"])):
            handle.write(f"sources.{net} = [" + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points) + "]\n")

    # the partition's VSS straps on TopMetal1 removed
    bad_partition = os.path.join(out, "partition.def")
    removed = 0
    with open(partition_def) as source, open(bad_partition, "w") as target:
        section = net = None
        for line in source:
            words = line.split()
            if words[:1] in (["SPECIALNETS"], ["END"]):
                section = words[0] if words[0] == "SPECIALNETS" else None
            elif section and words[:1] == ["-"]:
                net = words[1]
            elif section and net == "VSS" and words[:2] == ["NEW", "TopMetal1"] and line.count("(") == 2:
                removed += 1
                continue
            target.write(line)
    if not removed:
        fail(f"{partition_def} has no VSS strap on TopMetal1 to remove")
        return

    command = [PYTHON, os.path.join(SCRIPTS, "flat_ir.py"), "--top", args.top, "--partition", args.partition,
               "--top-def", top_def, "--partition-def", bad_partition, "--config", bad_config,
               "--out", os.path.join(out, "run")]
    expect("taps off the die and partition straps removed", command,
           [r"VDD tap at \([\d.]+, -?[\d.]+\) touches no TopMetal2 wire of VDD",
            r"VSS: \d+ load nodes have no path to a tap"],
           os.path.join(out, "flat_ir.log"))


CASES = {"flat-timing": flat_timing, "clock-tree": clock_tree, "final-floorplan": final_floorplan,
         "trunk": trunk, "current-density": current_density, "flat-ir": flat_ir}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CASES))
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "signoff", "baeza_bpa"))
    parser.add_argument("--partition", default=os.path.join(ROOT, "build", "signoff", "bpa_partition"))
    parser.add_argument("--top-odb", default=os.path.join(ROOT, "build", "flowtop", "results", "ihp-sg13g2",
                                                          "baeza_bpa", "base", "6_final.odb"))
    parser.add_argument("--partition-odb", default=os.path.join(ROOT, "build", "flow", "bpa_partition", "results",
                                                                "ihp-sg13g2", "bpa_partition", "base", "6_final.odb"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "physchecks", "selftest"))
    args = parser.parse_args()

    # odb is only importable inside OpenROAD's own interpreter
    if args.check in NEEDS_ODB:
        try:
            import odb  # noqa: F401
        except ImportError:
            if os.environ.get("PHYS_SELFTEST_INNER"):
                sys.exit("phys_selftest: no odb module in openroad -python")
            os.environ["PHYS_SELFTEST_INNER"] = "1"
            command = ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(sys.argv[0])] + sys.argv[1:]
            sys.exit(subprocess.call(command))

    CASES[args.check](args)
    verdict = f"SELFTEST {args.check} FAIL" if failures else f"SELFTEST {args.check} PASS"
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
