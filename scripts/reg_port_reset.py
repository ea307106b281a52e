#!/usr/bin/env python3
"""Usage: reg_port_reset.py [--port FILE] --out DIR [--threads N] [--timeout S]

Builds tb/reg_port_reset_tb.sv with Verilator on the top's RTL (the file list
of designs/baeza_bpa.json) and runs it once. --port replaces
rtl/bpa_reg_port.sv by another file, for the check's self-test.

Prints 'CHECK reg_port_reset PASS' when the run's last line is BENCH PASS and
no line says BENCH FAIL; anything else fails: a missing tool or file, a build
error, a crash, a time-out, or a run that ends without its verdict.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402  (the kit's cell and SRAM models)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = ["tb/bpa_tb_model.sv", "tb/reg_port_reset_tb.sv"]
BENCH_TOP = "reg_port_reset_tb"
SRAMS = {"RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"}


def fail(message):
    print(f"CHECK reg_port_reset FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", help="a file to use in place of rtl/bpa_reg_port.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    design_path = os.path.join(ROOT, "designs/baeza_bpa.json")
    if not os.path.isfile(design_path):
        fail(f"missing input file {design_path}")
    design = json.load(open(design_path))
    files = []
    for name in design["files"] + BENCH:
        if name == "rtl/bpa_reg_port.sv" and args.port:
            path = os.path.abspath(args.port)
        else:
            path = os.path.join(ROOT, name)
        if not os.path.isfile(path):
            fail(f"missing input file {path}")
        files.append(path)

    out = os.path.abspath(args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    # the clock gates and SRAMs that the RTL instantiates take the kit's models
    kit = netlist_sim.patch_cell_models(os.path.join(out, "models")) + netlist_sim.sram_models(SRAMS)
    for path in kit:
        if not os.path.isfile(path):
            fail(f"missing input file {path}")
    files += kit
    build = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
        "--build-jobs", str(args.threads), "--top-module", BENCH_TOP, "--Mdir", os.path.join(out, "obj"),
        "-o", BENCH_TOP,
    ] + [f"-I{os.path.join(ROOT, d)}" for d in design.get("inc", [])] + files
    with open(os.path.join(out, "build.log"), "w") as log:
        try:
            status = subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the Verilator build took over {args.timeout} s")
    if status != 0:
        fail(f"the Verilator build failed (exit {status}); see {out}/build.log")

    binary = os.path.join(out, "obj", BENCH_TOP)
    try:
        result = subprocess.run([binary], cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the run took over {args.timeout} s")
    with open(os.path.join(out, "run.log"), "w") as log:
        log.write(result.stdout)
        log.write(result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    for line in lines:
        if line.startswith("BENCH FAIL") or line.startswith("case ") or line.startswith("R0 resets") or line.startswith("an access"):
            print(line)
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0:
        fail(f"the run ended with exit {result.returncode}")
    if not verdicts or verdicts[-1] != "BENCH PASS":
        fail("the run did not end with BENCH PASS")
    if any(line.startswith("BENCH FAIL") for line in lines):
        fail("the run printed BENCH FAIL")
    print("CHECK reg_port_reset PASS")


if __name__ == "__main__":
    main()
