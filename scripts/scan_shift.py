#!/usr/bin/env python3
"""Usage: scan_shift.py NETLIST [--block BLOCK_NETLIST] --out DIR --report FILE"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")

SHIFT_INPUTS = {
    "clk": "clock",
    "reg_clk": "clock",
    "rst_n": "1'b1",
    "reg_rst_n": "1'b1",
    "test_mode": "1'b1",
    "scan_en": "1'b1",
    "bist_mode": "1'b0",
    "scan_in": "scan_in",
}

SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")
GATE = re.compile(r"\\?scan_out_(\d+_)?gate")


def kind_of(cell, pins):
    if "SCD" in pins and "CLK" in pins:
        return "scan"
    if "CLK" in pins and "D" in pins:
        return "flop"
    if re.match(r"sg13g2_dl[hl]", cell):
        return "latch"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffer"
    if re.match(r"sg13g2_inv_", cell):
        return "inverter"
    if re.match(r"sg13g2_and2_", cell):
        return "and"
    return "other"


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.own = []
        self.cells = []
        self.invert = 0
        self.error = None

    @property
    def flops(self):
        return sum(1 for kind, _ in self.elements if kind == "flop")

    @property
    def latches(self):
        return sum(1 for kind, _ in self.elements if kind == "latch")


class Tracer:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.traced = {}
        self.unchained = {}
        self.connectivity = {}

    def kind(self, cell):
        if cell in self.modules:
            return "block"
        return kind_of(cell, self.library.get(cell, {}))

    def reached(self, connectivity, scan_outs, starts):
        """Scan inputs and scan_out ports reached from STARTS through buffers, inverters and latches."""
        found = []
        stack = list(starts)
        seen = set()
        while stack:
            net, invert, latches = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outs:
                found.append(("port", scan_outs[net], invert, latches))
            for instance, pin in connectivity.loads.get(net, []):
                kind = self.kind(instance.cell)
                if kind == "scan" and pin == "SCD":
                    found.append(("flop", instance, invert, latches))
                elif kind == "block" and SCAN_IN.match(pin):
                    found.append(("block", (instance, int(SCAN_IN.match(pin).group(1))), invert, latches))
                elif kind == "buffer" and pin == "A" and "X" in instance.nets:
                    stack.append((instance.nets["X"], invert, latches))
                elif kind == "and" and pin == "A" and GATE.match(instance.name) and "X" in instance.nets:
                    # scan_out gated by the shift enable
                    stack.append((instance.nets["X"], invert, latches))
                elif kind == "inverter" and pin == "A" and "Y" in instance.nets:
                    stack.append((instance.nets["Y"], invert ^ 1, latches))
                elif kind == "latch" and pin == "D":
                    for output, flip in (("Q", 0), ("Q_N", 1)):
                        if output in instance.nets:
                            stack.append((instance.nets[output], invert ^ flip, latches + (instance,)))
        return found

    def trace(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        connectivity = netlist_sim.Connectivity(module, self.library)
        self.connectivity[name] = connectivity
        if connectivity.unknown_cells:
            raise netlist_sim.NetlistError("%s uses cells with no model: %s" % (name, ", ".join(sorted(connectivity.unknown_cells))))
        scan_ins = [bit for bit in module.port_bits("input") if SCAN_IN.match(bit)]
        scan_outs = {}
        for bit in module.port_bits("output"):
            match = re.match(r"scan_out\[(\d+)\]$", bit)
            if match:
                scan_outs[connectivity.resolve(bit)] = int(match.group(1))
        chains = []
        visited = set()
        for bit in sorted(scan_ins, key=lambda text: int(SCAN_IN.match(text).group(1))):
            chain = Chain(int(SCAN_IN.match(bit).group(1)))
            chains.append(chain)
            self.follow(chain, connectivity, scan_outs, visited, bit)
        flops = [instance.name for instance in module.instances if self.kind(instance.cell) == "scan"]
        self.unchained[name] = [flop for flop in flops if flop not in visited]
        self.traced[name] = chains
        return chains

    def follow(self, chain, connectivity, scan_outs, visited, start):
        starts = [(connectivity.resolve(start), 0, ())]
        where = start
        while True:
            found = self.reached(connectivity, scan_outs, starts)
            if not found:
                chain.error = "%s reaches no scan input and no scan_out port" % where
                return
            if len(found) > 1:
                names = [item[1].name if item[0] == "flop" else str(item[1]) for item in found[:4]]
                chain.error = "%s reaches %d scan inputs (%s)" % (where, len(found), ", ".join(names))
                return
            kind, target, invert, latches = found[0]
            chain.elements.extend(("latch", latch.name) for latch in latches)
            chain.own.extend(("latch", latch.name) for latch in latches)
            chain.cells.extend(latches)
            chain.invert ^= invert
            if kind == "port":
                if target != chain.index:
                    chain.error = "%s reaches scan_out[%d]" % (where, target)
                return
            if kind == "flop":
                if target.name in visited:
                    chain.error = "%s loops back to %s" % (where, target.name)
                    return
                visited.add(target.name)
                chain.elements.append(("flop", target.name))
                chain.own.append(("flop", target.name))
                chain.cells.append(target)
                starts = [(target.nets[output], flip, ()) for output, flip in (("Q", 0), ("Q_N", 1)) if output in target.nets]
                where = target.name
                continue
            instance, index = target
            inner = [item for item in self.trace(instance.cell) if item.index == index]
            if not inner or inner[0].error:
                chain.error = "%s/scan_in[%d]: %s" % (instance.name, index, inner[0].error if inner else "no such chain")
                return
            chain.elements.extend((kind, instance.name + "/" + name) for kind, name in inner[0].elements)
            chain.own.append(("partition %d" % index, instance.name))
            chain.cells.append(instance)
            chain.invert ^= inner[0].invert
            output = "scan_out[%d]" % index
            if output not in instance.nets:
                chain.error = "%s/%s is not connected" % (instance.name, output)
                return
            starts = [(instance.nets[output], 0, ())]
            where = instance.name + "/" + output


def clock_port(connectivity, net, ports):
    for _ in range(1000):
        if net in ports:
            return ports[net]
        if net not in connectivity.driver:
            return None
        instance, _ = connectivity.driver[net]
        if "GCLK" in instance.nets:
            net = instance.nets.get("CLK")
        elif re.match(r"sg13g2_(buf|inv|dlygate)", instance.cell):
            net = instance.nets.get("A")
        else:
            return None
    return None


def missing_lockups(chains, connectivity):
    """Places where a chain passes from one clock to another without a lockup latch clocked by the first."""
    module = connectivity.module
    ports = {connectivity.resolve(bit): bit for bit in module.port_bits("input")}
    messages = []
    for chain in chains:
        if chain.error:
            continue
        launch = None
        latched = False
        previous = None
        for cell in chain.cells:
            latch = "D" in cell.nets and "CLK" not in cell.nets
            pin = "GATE_N" if latch else "CLK" if "CLK" in cell.nets else "clk"
            clock = clock_port(connectivity, cell.nets.get(pin), ports)
            if clock is None:
                messages.append("FAIL chain %d: the clock of %s comes from no input port" % (chain.index, cell.name))
                break
            if latch:
                if "GATE_N" not in cell.nets:
                    messages.append("FAIL chain %d: lockup latch %s is open while its clock is high" % (chain.index, cell.name))
                elif launch is not None and clock != launch:
                    messages.append("FAIL chain %d: lockup latch %s is clocked by %s, the flop before it by %s" % (
                        chain.index, cell.name, clock, launch))
                latched = True
                continue
            if launch is not None and clock != launch and not latched:
                messages.append("FAIL chain %d: %s on %s follows %s on %s with no lockup latch" % (
                    chain.index, cell.name, clock, previous, launch))
            launch = clock
            latched = False
            previous = cell.name
    return messages


def compare_order(chains, path):
    """Differences between the traced chains and the order that the flow wrote when it stitched them."""
    listed = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 5:
                continue
            name = re.sub(r"\\(.)", r"\1", fields[2])
            listed.setdefault(int(fields[0]), []).append((" ".join(fields[4:]), name))
    messages = []
    for chain in chains:
        if chain.index not in listed or chain.error:
            continue
        expected = listed[chain.index]
        for position, (traced, wanted) in enumerate(zip(chain.own, expected)):
            if traced != wanted:
                messages.append("FAIL chain %d: cell %d is %s %s, the flow's order has %s %s" % (
                    chain.index, position, traced[0], traced[1], wanted[0], wanted[1]))
                break
        else:
            if len(chain.own) != len(expected):
                messages.append("FAIL chain %d: %d cells, the flow's order has %d" % (chain.index, len(chain.own), len(expected)))
            else:
                messages.append("chain %d: order as the flow stitched it, %d cells" % (chain.index, len(expected)))
    return messages


def top_module(modules, path):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise netlist_sim.NetlistError("%s: expected one top module, found %s" % (path, ", ".join(tops) or "none"))
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block that NETLIST instantiates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--order", help="chain order that the flow wrote at stitching, compared when given")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="stop after the trace, without the shift simulation")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if os.path.exists(args.report):
        os.remove(args.report)
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    def finish(failed):
        say("SCAN %s" % ("FAIL" if failed else "PASS"))
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        sys.exit(1 if failed else 0)

    missing = netlist_sim.missing_files([args.netlist, BENCH] + args.block + ([args.order] if args.order else []))
    if missing:
        say("FAIL missing input file: " + ", ".join(missing))
        finish(True)

    # read
    try:
        modules, _ = netlist_sim.read_verilog(args.netlist)
        top = top_module(modules, args.netlist)
        everything = dict(modules)
        for block in args.block:
            block_modules, _ = netlist_sim.read_verilog(block)
            everything.update(block_modules)
        library = netlist_sim.library_for([everything])
        used = {instance.cell for module in everything.values() for instance in module.instances}
        everything = {name: module for name, module in everything.items() if name in used or name == top}
        tracer = Tracer(everything, library)
        chains = tracer.trace(top)
    except netlist_sim.NetlistError as error:
        say("FAIL %s" % error)
        finish(True)

    # trace
    failed = False
    say("netlist %s, top %s" % (args.netlist, top))
    for block in args.block:
        say("block netlist %s" % block)
    if not chains:
        say("FAIL %s has no scan_in port" % top)
        failed = True
    for chain in chains:
        if chain.error is None and chain.flops == 0:
            chain.error = "scan_in[%d] reaches scan_out[%d] through no flop" % (chain.index, chain.index)
        if chain.error:
            say("FAIL chain %d: %s" % (chain.index, chain.error))
            failed = True
            continue
        flops = [name for kind, name in chain.elements if kind == "flop"]
        say("chain %d: %d flops, %d lockup latches%s, first %s, last %s" % (
            chain.index, chain.flops, chain.latches, ", inverted" if chain.invert else "", flops[0] if flops else "-", flops[-1] if flops else "-"))
    for name, flops in sorted(tracer.unchained.items()):
        if flops:
            say("FAIL %s: %d scan flops are on no chain, among them %s" % (name, len(flops), ", ".join(flops[:3])))
            failed = True
    lockups = missing_lockups(chains, tracer.connectivity[top])
    for message in lockups:
        say(message)
        failed = True
    if not lockups:
        say("every change of clock along a chain has a lockup latch")
    if args.order:
        for message in compare_order(chains, args.order):
            say(message)
            failed = failed or message.startswith("FAIL")
    else:
        say("chain order not compared")
    floating = netlist_sim.floating_inputs(netlist_sim.Connectivity(everything[top], library), library)
    if floating:
        say("note: %d cell inputs of %s are open or undriven, among them %s" % (len(floating), top, ", ".join(floating[:3])))
    traced = [chain for chain in chains if not chain.error]
    if traced:
        longest = max(traced, key=lambda chain: chain.flops)
        say("chain lengths: %s flops" % ", ".join("%d" % chain.flops if not chain.error else "-" for chain in chains))
        say("shift cycles a pattern: %d, the length of chain %d" % (longest.flops, longest.index))
    listing = os.path.join(args.out, "chains.txt")
    with open(listing, "w") as handle:
        for chain in chains:
            handle.write("chain %d %s\n" % (chain.index, chain.error or "%d flops" % chain.flops))
            for kind, name in chain.elements:
                handle.write("  %s %s\n" % (kind, name))
    say("every chain's order is listed in %s" % listing)

    if args.trace_only:
        say("shift not simulated")
        finish(True)

    # shift
    checked = [chain for chain in chains if not chain.error]
    if not checked:
        say("FAIL no chain could be traced, so none was shifted")
        finish(True)
    wrapper = os.path.join(args.out, "scan_shift_dut.v")
    module = everything[top]
    inputs = {port: value for port, value in SHIFT_INPUTS.items() if port in module.ports}
    width = len(module.bits("scan_in"))
    netlist_sim.write_wrapper(wrapper, "scan_shift_dut", module, inputs, {"scan_out": "scan_out"},
                              ["input clock", "input [%d:0] scan_in" % (width - 1), "output [%d:0] scan_out" % (width - 1)])
    models = netlist_sim.patch_cell_models(os.path.join(args.out, "models"))
    sources = [BENCH, wrapper, args.netlist] + args.block + models + netlist_sim.sram_models(netlist_sim.used_srams([everything]))
    image = os.path.join(args.out, "scan_shift.vvp")
    code, text, seconds = netlist_sim.run(
        ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-P", "scan_shift_tb.CHAINS=%d" % width, "-o", image] + sources,
        os.path.join(args.out, "compile.log"))
    if code != 0:
        say("FAIL iverilog stopped (exit %s), see %s" % (code, os.path.join(args.out, "compile.log")))
        finish(True)
    plusargs = ["+seed=%d" % args.seed]
    for chain in checked:
        plusargs += ["+length%d=%d" % (chain.index, chain.flops), "+invert%d=%d" % (chain.index, chain.invert)]
    code, text, seconds = netlist_sim.run(["vvp", "-n", image] + plusargs, os.path.join(args.out, "shift.log"))
    verdict = None
    for line in text.splitlines():
        if line.startswith("SCAN chain"):
            body = line[5:]
            say(body if body.endswith(" 0 mismatches, 0 unknown") else "FAIL " + body)
        elif line.startswith("SCAN period"):
            say("shift clock " + line[5:])
        elif line == "SCAN PASS" or line.startswith("SCAN FAIL"):
            verdict = line
    say("simulation %.0f s" % seconds)
    if verdict is None:
        say("FAIL the simulation ended without a verdict (exit %s), see %s" % (code, os.path.join(args.out, "shift.log")))
    if code != 0 or verdict != "SCAN PASS":
        failed = True
    finish(failed)


if __name__ == "__main__":
    main()
