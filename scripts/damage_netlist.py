#!/usr/bin/env python3
"""Usage: damage_netlist.py NETLIST OUTPUT DAMAGE [PORT or CHAIN] [--block NETLIST]

Writes a copy of NETLIST with one defect, for the self-tests of scan_shift.py
and xprop_reset.py. DAMAGE is one of swap-scan-inputs, tie-scan-enable,
cut-scan-input [CHAIN], bypass-lockup, cut-output PORT and drop-reset PORT."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim
import scan_shift


def pin_text(text, instance, pin):
    body = text[instance.start:instance.end]
    match = re.search(r"\.%s\(\s*((?:[^()\s]|\\\S+\s)*?)\s*\)" % pin, body)
    if match is None:
        netlist_sim.fail("%s has no pin %s" % (instance.name, pin))
    return instance.start + match.start(1), instance.start + match.end(1)


def main():
    arguments = sys.argv[1:]
    blocks = []
    while "--block" in arguments:
        at = arguments.index("--block")
        blocks.append(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) < 3:
        sys.exit(__doc__)
    source, target, damage = arguments[:3]
    port = arguments[3] if len(arguments) > 3 else None
    netlist_sim.require_files([source] + blocks)
    try:
        modules, text = netlist_sim.read_verilog(source)
        top = scan_shift.top_module(modules, source)
        block_modules = {}
        for block in blocks:
            block_modules.update(netlist_sim.read_verilog(block)[0])
    except netlist_sim.NetlistError as error:
        netlist_sim.fail(str(error))
    library = netlist_sim.library_for([modules])
    connectivity = netlist_sim.Connectivity(modules[top], library)
    instances = {instance.name: instance for instance in modules[top].instances}
    edits = []
    extra_wires = []

    def flop_on_chain(chain, position):
        everything = dict(block_modules)
        everything.update(modules)
        tracer = scan_shift.Tracer(everything, netlist_sim.library_for([everything]))
        chains = tracer.trace(top)
        flops = [name for kind, name in chains[chain].elements if kind == "flop" and name in instances]
        if chains[chain].error or len(flops) <= position:
            netlist_sim.fail("chain %d of %s cannot be damaged" % (chain, source))
        return instances[flops[position]]

    def port_flop(name):
        net = connectivity.resolve(name)
        while net in connectivity.driver:
            instance, _ = connectivity.driver[net]
            kind = scan_shift.kind_of(instance.cell, library.get(instance.cell, {}))
            if kind in ("scan", "flop"):
                return instance
            if kind != "buffer":
                break
            net = instance.nets["A"]
        netlist_sim.fail("%s is not driven through buffers by a flop" % name)

    # damage
    if damage == "swap-scan-inputs":
        first = flop_on_chain(0, 10)
        second = flop_on_chain(0, 20)
        first_span = pin_text(text, first, "SCD")
        second_span = pin_text(text, second, "SCD")
        edits.append((first_span, text[second_span[0]:second_span[1]]))
        edits.append((second_span, text[first_span[0]:first_span[1]]))
        print("swapped the scan inputs of %s and %s" % (first.name, second.name))
    elif damage == "tie-scan-enable":
        # A flop that loads a tied input instead of shifting puts known wrong
        # bits on its chain, where one that loads internal state shows only X.
        inputs = {connectivity.resolve(bit) for bit in modules[top].port_bits("input")}
        chosen = None
        for chain in scan_shift.Tracer(modules, library).trace(top):
            for kind, name in chain.elements:
                if kind != "flop" or name not in instances:
                    continue
                net = instances[name].nets.get("D")
                while net in connectivity.driver and scan_shift.kind_of(connectivity.driver[net][0].cell, {}) == "buffer":
                    net = connectivity.driver[net][0].nets["A"]
                if net in inputs and not net.startswith(("clk", "scan_", "test_mode", "rst_n")):
                    chosen = instances[name]
                    break
            if chosen:
                break
        if chosen is None:
            netlist_sim.fail("no scan flop of %s loads a port" % source)
        edits.append((pin_text(text, chosen, "SCE"), "1'b0"))
        print("tied the scan enable of %s, chain %d, low" % (chosen.name, chain.index))
    elif damage == "cut-scan-input":
        flop = flop_on_chain(int(port) if port else 1, 50)
        edits.append((pin_text(text, flop, "SCD"), "damage_open"))
        extra_wires.append("damage_open")
        print("left the scan input of %s open" % flop.name)
    elif damage == "bypass-lockup":
        latch = None
        for instance in modules[top].instances:
            if instance.cell.startswith("sg13g2_dllrq"):
                loads = [load for load in connectivity.loads.get(instance.nets.get("Q"), []) if load[1] == "SCD"]
                if loads:
                    latch, follower = instance, loads[0][0]
                    break
        if latch is None:
            netlist_sim.fail("no lockup latch of %s drives a scan input" % source)
        start, end = pin_text(text, latch, "D")
        edits.append((pin_text(text, follower, "SCD"), text[start:end]))
        print("connected the scan input of %s around lockup latch %s" % (follower.name, latch.name))
    elif damage == "cut-output" and port:
        instance, _ = connectivity.driver.get(connectivity.resolve(port), (None, None))
        if instance is None or "A" not in instance.pins:
            netlist_sim.fail("%s has no buffer driving it" % port)
        edits.append((pin_text(text, instance, "A"), "damage_open"))
        extra_wires.append("damage_open")
        print("left the input of %s, which drives %s, open" % (instance.name, port))
    elif damage == "drop-reset" and port:
        flop = port_flop(port)
        flops = [flop]
        stack = [flop.nets["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in connectivity.driver:
                continue
            seen.add(net)
            instance, _ = connectivity.driver[net]
            if scan_shift.kind_of(instance.cell, library.get(instance.cell, {})) in ("scan", "flop"):
                if instance not in flops:
                    flops.append(instance)
                continue
            pins = library.get(instance.cell, {})
            stack.extend(net for pin, net in instance.nets.items() if pins.get(pin.partition("[")[0], ("",))[0] == "input")
        for instance in flops:
            if "RESET_B" in instance.pins:
                edits.append((pin_text(text, instance, "RESET_B"), "1'b1"))
        print("removed the reset of %d flops: %s and its data input's fan-in" % (len(flops), flop.name))
    else:
        sys.exit(__doc__)

    # write
    for (start, end), replacement in sorted(edits, reverse=True):
        if replacement.startswith("\\"):
            replacement += " "
        text = text[:start] + replacement + text[end:]
    if extra_wires:
        header = re.search(r"\bmodule\s+%s\b[^;]*;" % re.escape(top), text)
        text = text[:header.end()] + "".join("\n wire %s;" % wire for wire in extra_wires) + text[header.end():]
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
