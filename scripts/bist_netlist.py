#!/usr/bin/env python3
"""Usage: bist_netlist.py NETLIST [--block BLOCK_NETLIST] --out DIR --report FILE"""

import argparse
import collections
import concurrent.futures
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim
import scan_shift

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "bist_netlist_tb.sv")

BIST_INPUTS = {
    "clk": "clock",
    "reg_clk": "register_clock",
    "rst_n": "reset_n",
    "reg_rst_n": "reset_n",
    "test_mode": "1'b0",
    "scan_en": "1'b0",
    "bist_mode": "bist_mode",
}

BIST_OUTPUTS = {
    "bist_done": "bist_done",
    "bist_fail": "bist_fail",
}

# behavioural core of each macro family in the kit
CORES = {
    "RM_IHPSG13_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

WRITE = re.compile(r"^(\s*)(mem_arr|memory)\[(\w+)\]\s*<=\s*(.*);\s*$", re.M)


def core_of(macro):
    for prefix, core in CORES.items():
        if macro.startswith(prefix):
            return core
    return None


def stuck_core(macro, address, bit, folder):
    """A copy of the macro's core model in which one bit of one word always stores a one."""
    core = core_of(macro)
    source = os.path.join(netlist_sim.SRAM_DIR, core)
    with open(source) as handle:
        text = handle.read()

    def force(match):
        indent, array, index, value = match.groups()
        return "%s%s[%s] <= (%s) | ((%s == %d) ? (1 << %d) : 0);" % (indent, array, index, value, index, address, bit)

    text, count = WRITE.subn(force, text)
    if count == 0:
        return None, source
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, core)
    with open(target, "w") as handle:
        handle.write(text)
    return target, source


def simulate(label, sources, folder, seed, jobs, timeout, opt_fast="-O1"):
    """Builds the bench with Verilator and runs it once, returning its lines that begin with BIST."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    objects = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "bist_netlist_tb", "--Mdir", objects, "-o", "bench",
               # Verilator joins the split files into as many groups as build
               # jobs, and one group of a top's netlist took a compiler 15.7 GB
               "--output-split", "20000", "--output-groups", "32", "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=%s OPT_SLOW=-O0 OPT_GLOBAL=-O1" % opt_fast] + sources
    code, text, build_seconds = netlist_sim.run(command, os.path.join(folder, "build.log"), timeout=timeout)
    if code != 0:
        return None, "verilator stopped (%s) after %.0f s, see %s" % (
            "time-out" if code is None else "exit %s" % code, build_seconds, os.path.join(folder, "build.log"))
    command = [os.path.join(objects, "bench"), "+verilator+rand+reset+2", "+verilator+seed+%d" % seed]
    code, text, run_seconds = netlist_sim.run(command, os.path.join(folder, "run.log"), timeout=timeout)
    lines = [line for line in text.splitlines() if line.startswith("BIST")]
    if code != 0 or not any(line.startswith("BIST errors") for line in lines):
        return None, "%s run stopped (%s) after %.0f s, see %s" % (
            label, "time-out" if code is None else "exit %s" % code, run_seconds, os.path.join(folder, "run.log"))
    return lines, "%s: build %.0f s, simulation %.0f s" % (label, build_seconds, run_seconds)


def outcome(lines):
    result = {"done": None, "fail": None, "cycles": None, "rose": None, "errors": None}
    for line in lines:
        match = re.match(r"BIST bist_done (\S) bist_fail (\S) after (\d+) cycles", line)
        if match:
            result["done"], result["fail"], result["cycles"] = match.group(1), match.group(2), int(match.group(3))
        match = re.match(r"BIST bist_fail rose after (\d+) cycles", line)
        if match:
            result["rose"] = int(match.group(1))
        match = re.match(r"BIST errors (\d+)", line)
        if match:
            result["errors"] = int(match.group(1))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block that NETLIST instantiates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stuck-macro", help="macro whose model gets the stuck bit, by default the first of the top module's own")
    parser.add_argument("--stuck-address", type=int, default=301)
    parser.add_argument("--stuck-bit", type=int, default=13)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs of each of the two builds")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each build and each run")
    parser.add_argument("--opt-fast", default="-O1",
                        help="compiler optimisation of the model's hot code; -O0 keeps a top's build within memory")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if os.path.exists(args.report):
        os.remove(args.report)
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    def finish(failed):
        say("BIST %s" % ("FAIL" if failed else "PASS"))
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        sys.exit(1 if failed else 0)

    missing = netlist_sim.missing_files([args.netlist, BENCH] + args.block)
    if missing:
        say("FAIL missing input file: " + ", ".join(missing))
        finish(True)
    if shutil.which("verilator") is None:
        say("FAIL verilator is not installed")
        finish(True)

    # read
    try:
        modules, _ = netlist_sim.read_verilog(args.netlist)
        top = scan_shift.top_module(modules, args.netlist)
        everything = dict(modules)
        for block in args.block:
            everything.update(netlist_sim.read_verilog(block)[0])
    except netlist_sim.NetlistError as error:
        say("FAIL %s" % error)
        finish(True)
    module = everything[top]
    say("netlist %s, top %s" % (args.netlist, top))
    for block in args.block:
        say("block netlist %s" % block)
    used = {instance.cell for name in everything for instance in everything[name].instances}
    missing_blocks = sorted(cell for cell in used if not cell.startswith(("sg13g2_", "RM_IHPSG13_")) and cell not in everything)
    if missing_blocks:
        say("FAIL no netlist given for %s" % ", ".join(missing_blocks))
        finish(True)
    for port in ["clk", "rst_n", "bist_mode"] + list(BIST_OUTPUTS):
        if port not in module.ports:
            say("FAIL %s has no port %s" % (top, port))
            finish(True)

    # macros under test, counted through every instance of a block
    def macros(name):
        counts = collections.Counter()
        for instance in everything[name].instances:
            if instance.cell.startswith("RM_IHPSG13_"):
                counts[instance.cell] += 1
            elif instance.cell in everything:
                counts.update(macros(instance.cell))
        return counts

    counts = macros(top)
    say("%d SRAM macros: %s" % (sum(counts.values()), ", ".join("%d %s" % (count, cell) for cell, count in sorted(counts.items()))))
    unknown = sorted(cell for cell in counts if core_of(cell) is None)
    if not counts or unknown:
        say("FAIL no macro, or a macro with no behavioural core: %s" % ", ".join(unknown))
        finish(True)

    # sources
    wrapper = os.path.join(args.out, "bist_dut.v")
    inputs = {port: value for port, value in BIST_INPUTS.items() if port in module.ports}
    netlist_sim.write_wrapper(wrapper, "bist_dut", module, inputs, BIST_OUTPUTS,
                              ["input clock", "input register_clock", "input reset_n", "input bist_mode",
                               "output bist_done", "output bist_fail"])
    models = netlist_sim.patch_cell_models(os.path.join(args.out, "models"))
    sram = netlist_sim.sram_models(set(counts))
    sources = [BENCH, wrapper, args.netlist] + args.block + models + sram

    # blocks stay modules of their own, so that the top's four partitions
    # share one copy of the partition's code
    blocks = sorted({instance.cell for instance in module.instances if instance.cell in everything})
    if blocks:
        configuration = os.path.join(args.out, "blocks.vlt")
        with open(configuration, "w") as handle:
            handle.write("`verilator_config\n")
            for name in blocks:
                handle.write('no_inline -module "%s"\n' % name)
        sources.insert(0, configuration)

    # stuck bit in one macro model
    own = [instance.cell for instance in module.instances if instance.cell in counts]
    macro = args.stuck_macro or (own + sorted(counts))[0]
    if macro not in counts:
        say("FAIL %s is not used under %s" % (macro, top))
        finish(True)
    patched, original = stuck_core(macro, args.stuck_address, args.stuck_bit, os.path.join(args.out, "stuck_model"))
    if patched is None:
        say("FAIL found no write to the array in %s" % original)
        finish(True)
    stuck_sources = [patched if source == original else source for source in sources]

    # both runs build side by side
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        good_job = pool.submit(simulate, "good run", sources, os.path.join(args.out, "good"), args.seed, args.jobs, args.timeout, args.opt_fast)
        stuck_job = pool.submit(simulate, "stuck run", stuck_sources, os.path.join(args.out, "stuck"), args.seed, args.jobs, args.timeout, args.opt_fast)
        good, good_message = good_job.result()
        stuck, stuck_message = stuck_job.result()

    # good run
    if good is None:
        say("FAIL " + good_message)
        finish(True)
    say(good_message)
    result = outcome(good)
    say("good run: bist_done %s, bist_fail %s after %s cycles" % (result["done"], result["fail"], result["cycles"]))
    for line in good:
        if line.startswith(("BIST error:", "BIST result held")):
            say("good run: " + line[5:])
    if result["done"] != "1" or result["fail"] != "0" or result["errors"] != 0:
        say("FAIL good run: BIST must finish with bist_done high and bist_fail low, and hold it")
        finish(True)

    # stuck run
    say("stuck run: %s (model of %d %s) stores bit %d of word %d as 1, copy %s" % (
        os.path.basename(original), counts[macro], macro, args.stuck_bit, args.stuck_address, patched))
    if stuck is None:
        say("FAIL " + stuck_message)
        finish(True)
    say(stuck_message)
    result = outcome(stuck)
    say("stuck run: bist_done %s, bist_fail %s after %s cycles, bist_fail rose after %s cycles" % (
        result["done"], result["fail"], result["cycles"], result["rose"] if result["rose"] is not None else "no"))
    if result["fail"] != "1" or result["rose"] is None:
        say("FAIL stuck run: bist_fail did not rise")
        finish(True)
    finish(False)

if __name__ == "__main__":
    main()
