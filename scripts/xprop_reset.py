#!/usr/bin/env python3
"""Usage: xprop_reset.py NETLIST [--block BLOCK_NETLIST] --out DIR --report FILE"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "xprop_tb.sv")

# control outputs of each level, as the interface gives them
WATCHED = {
    "baeza_bpa": ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "reg_ack", "reg_irq", "bist_done", "bist_fail", "scan_out"],
    "bpa_partition": ["bc_ready", "retire_done", "chirp_done", "ret_valid", "ret_last", "bist_done", "bist_fail", "scan_out"],
}

FUNCTIONAL_INPUTS = {
    "clk": "clk",
    "reg_clk": "reg_clk",
    "rst_n": "rst_n",
    "reg_rst_n": "reg_rst_n",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block that NETLIST instantiates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--idle-cycles", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if os.path.exists(args.report):
        os.remove(args.report)
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    def finish(failed):
        say("XPROP %s" % ("FAIL" if failed else "PASS"))
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        sys.exit(1 if failed else 0)

    missing = netlist_sim.missing_files([args.netlist, BENCH] + args.block)
    if missing:
        say("FAIL missing input file: " + ", ".join(missing))
        finish(True)

    # read
    try:
        modules, _ = netlist_sim.read_verilog(args.netlist)
        blocks = {}
        for block in args.block:
            blocks.update(netlist_sim.read_verilog(block)[0])
    except netlist_sim.NetlistError as error:
        say("FAIL %s" % error)
        finish(True)
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        say("FAIL %s: expected one top module, found %s" % (args.netlist, ", ".join(tops) or "none"))
        finish(True)
    top = modules[tops[0]]
    say("netlist %s, top %s" % (args.netlist, top.name))
    for block in args.block:
        say("block netlist %s" % block)
    missing_blocks = sorted(cell for cell in used if not cell.startswith(("sg13g2_", "RM_IHPSG13_")) and cell not in modules and cell not in blocks)
    if missing_blocks:
        say("FAIL no netlist given for %s" % ", ".join(missing_blocks))
        finish(True)
    if top.name not in WATCHED:
        say("FAIL no control outputs are listed for %s" % top.name)
        finish(True)

    # watched outputs
    names = []
    outputs = {}
    for port in WATCHED[top.name]:
        if top.ports.get(port) != "output":
            say("FAIL %s has no output %s" % (top.name, port))
            finish(True)
        bits = top.bits(port)
        low = len(names)
        names.extend(reversed(bits))
        outputs[port] = "watch[%d:%d]" % (len(names) - 1, low) if len(bits) > 1 else "watch[%d]" % low
    inputs = {port: value for port, value in FUNCTIONAL_INPUTS.items() if port in top.ports}
    for port in ("clk", "rst_n"):
        if port not in inputs:
            say("FAIL %s has no input %s" % (top.name, port))
            finish(True)

    library = netlist_sim.library_for([modules, blocks])
    for name, module in sorted({**blocks, top.name: top}.items()):
        try:
            floating = netlist_sim.floating_inputs(netlist_sim.Connectivity(module, library), library)
        except netlist_sim.NetlistError as error:
            say("FAIL %s" % error)
            finish(True)
        if floating:
            say("note: %d cell inputs of %s are open or undriven, among them %s" % (len(floating), name, ", ".join(floating[:3])))

    # simulate
    wrapper = os.path.join(args.out, "xprop_dut.v")
    netlist_sim.write_wrapper(wrapper, "xprop_dut", top, inputs, outputs,
                              ["input clk", "input reg_clk", "input rst_n", "input reg_rst_n", "output [%d:0] watch" % (len(names) - 1)])
    models = netlist_sim.patch_cell_models(os.path.join(args.out, "models"))
    srams = netlist_sim.sram_models(netlist_sim.used_srams([modules, blocks]))
    sources = [BENCH, wrapper, args.netlist] + args.block + models + srams
    image = os.path.join(args.out, "xprop.vvp")
    code, text, seconds = netlist_sim.run(
        ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_tb", "-P", "xprop_tb.WATCH=%d" % len(names),
         "-P", "xprop_tb.IDLE_CYCLES=%d" % args.idle_cycles, "-o", image] + sources,
        os.path.join(args.out, "compile.log"))
    if code != 0:
        say("FAIL iverilog stopped (exit %s), see %s" % (code, os.path.join(args.out, "compile.log")))
        finish(True)
    code, text, seconds = netlist_sim.run(["vvp", "-n", image], os.path.join(args.out, "xprop.log"))

    # verdict
    verdict = None
    failed = False
    for line in text.splitlines():
        match = re.match(r"XPROP unknown (\d+) (.*)", line)
        if match:
            say("FAIL %s unknown %s" % (names[int(match.group(1))], match.group(2)))
        elif line.startswith("XPROP final "):
            value = line.split()[-1]
            say("after %d idle cycles: %s" % (args.idle_cycles, ", ".join(
                "%s=%s" % (name, value[len(names) - 1 - index]) for index, name in enumerate(names))))
        elif line.startswith("XPROP rst_n") or re.match(r"XPROP \d+ samples", line):
            say(line[6:])
        elif line in ("XPROP PASS", "XPROP FAIL"):
            verdict = line
    say("simulation %.0f s" % seconds)
    if verdict is None:
        say("FAIL the simulation ended without a verdict (exit %s), see %s" % (code, os.path.join(args.out, "xprop.log")))
    if code != 0 or verdict != "XPROP PASS":
        failed = True
    finish(failed)


if __name__ == "__main__":
    main()
