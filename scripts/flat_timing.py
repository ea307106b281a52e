#!/usr/bin/env python3
"""Usage: flat_timing.py [--top DIR] [--partition DIR] [--out DIR] [--corners CORNER ...]"""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SESSION = os.path.join(ROOT, "scripts", "flat_timing.tcl")
SDC = os.path.join(ROOT, "constraints", "baeza_bpa_func.sdc")
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
WORST_PATHS = 5

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("     " + message)


def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "signoff", "baeza_bpa"),
                        help="sign-off export of the top")
    parser.add_argument("--partition", default=os.path.join(ROOT, "build", "signoff", "bpa_partition"),
                        help="sign-off export of the partition")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "physchecks", "flat_timing"))
    parser.add_argument("--sdc", default=SDC)
    parser.add_argument("--corners", nargs="+", default=[SLOW, FAST])
    return parser


class Inputs:
    def __init__(self, args, corner):
        self.corner = corner
        self.top_netlist = os.path.abspath(os.path.join(args.top, "layout", "final.v"))
        self.partition_netlist = os.path.abspath(os.path.join(args.partition, "layout", "final.v"))
        self.sdc = os.path.abspath(args.sdc)
        self.spefs = [("-", os.path.abspath(os.path.join(args.top, "parasitics", corner + ".spef")))]
        for instance in PARTITIONS:
            self.spefs.append((instance, os.path.abspath(os.path.join(args.partition, "parasitics", corner + ".spef"))))
        self.out = os.path.abspath(os.path.join(args.out, corner))
        self.facts = os.path.join(self.out, "facts.tsv")

    def missing(self):
        """Missing netlists and SDC stop the session; a missing SPEF is reported and left out."""
        fatal = [path for path in (self.top_netlist, self.partition_netlist, self.sdc) if not os.path.exists(path)]
        spefs = sorted({path for _, path in self.spefs if not os.path.exists(path)})
        return fatal, spefs

    def files(self):
        return [SESSION, self.top_netlist, self.partition_netlist, self.sdc] + [path for _, path in self.spefs]


def run_session(inputs, clocks):
    fatal, _ = inputs.missing()
    if fatal:
        return f"no {', '.join(fatal)}"
    os.makedirs(inputs.out, exist_ok=True)
    spefs = [(path, spef) for path, spef in inputs.spefs if os.path.exists(spef)]
    env = dict(os.environ,
               FLAT_CORNER=inputs.corner, FLAT_OUT=inputs.out, FLAT_ROOT=ROOT,
               FLAT_TOP_NETLIST=inputs.top_netlist, FLAT_PARTITION_NETLIST=inputs.partition_netlist,
               FLAT_SDC=inputs.sdc, FLAT_SPEFS=" ".join(f"{path} {spef}" for path, spef in spefs),
               FLAT_CLOCKS="1" if clocks else "0")
    if os.path.exists(inputs.facts):
        os.remove(inputs.facts)
    log = os.path.join(inputs.out, "sta.log")
    with open(log, "w") as handle:
        code = subprocess.call(["sta", "-no_splash", "-exit", SESSION], env=env, stdout=handle,
                               stderr=subprocess.STDOUT)
    if code != 0:
        return f"sta stopped with code {code}, see {log}"
    if not os.path.exists(inputs.facts):
        return f"sta wrote no {inputs.facts}, see {log}"
    return None


def read_facts(path):
    """Rows of the session's facts; None if the session did not finish."""
    rows = []
    with open(path) as handle:
        for line in handle:
            rows.append(line.rstrip("\n").split("\t"))
    if not rows or rows[-1] != ["end"]:
        return None
    return rows


def fresh(inputs):
    """True when the facts were written after every input and name the same parasitics."""
    if not os.path.exists(inputs.facts):
        return False
    rows = read_facts(inputs.facts)
    if rows is None:
        return False
    written = os.path.getmtime(inputs.facts)
    if any(os.path.exists(path) and os.path.getmtime(path) > written for path in inputs.files()):
        return False
    read = [(row[1], row[2]) for row in rows if row[0] == "spef"]
    return read == [(path, spef) for path, spef in inputs.spefs if os.path.exists(spef)]


def judge_inputs(inputs, rows):
    _, spefs = inputs.missing()
    for spef in spefs:
        level = "top" if spef == inputs.spefs[0][1] else "partition"
        fail(f"no parasitics for the {level} at {inputs.corner}: {spef} does not exist")
    partitions = next((row[1:] for row in rows if row[0] == "partitions"), [])
    if tuple(partitions) != PARTITIONS:
        fail(f"the top holds partitions {' '.join(partitions) or 'none'}, not {' '.join(PARTITIONS)}")
    bare = {}
    for row in rows:
        if row[0] == "unannotated" and int(row[3]) > 0:
            bare.setdefault(row[1], []).append(row[2])
    for level, drivers in sorted(bare.items()):
        fail(f"{len(drivers)} loaded nets of {level} have no parasitics at {inputs.corner}, e.g. {drivers[0]}")


def judge_references(inputs, rows, report):
    for row in rows:
        if row[0] == "reference":
            line = f"{inputs.corner}: port budgets of {row[1]} count from {row[2]}"
            note(line)
            report.append(line)


def judge_slack(inputs, rows, report):
    for check in ("setup", "hold"):
        worst = next((row for row in rows if row[:2] == ["worst", check]), None)
        count = next((row for row in rows if row[:2] == ["failing", check]), None)
        if worst is None or count is None:
            fail(f"no {check} figures in {inputs.facts}")
            continue
        wns, tns, failing = float(worst[2]), float(worst[3]), int(count[2])
        line = f"{inputs.corner} {check}: WNS {wns:.3f} ns, TNS {tns:.3f} ns, {failing} failing endpoints"
        note(line)
        report.append(line)
        paths = sorted((row for row in rows if row[:2] == ["path", check]), key=lambda row: float(row[2]))
        for row in paths[:WORST_PATHS]:
            line = f"  {float(row[2]):8.3f}  {row[5]:17}  {row[3]} -> {row[4]}"
            note(line)
            report.append(line)
        if wns < 0:
            at = f" at {paths[0][4]}" if paths else ""
            fail(f"{check} slack at {inputs.corner} is {wns:.3f} ns{at} ({failing} endpoints, TNS {tns:.3f} ns)")


def main():
    args = options().parse_args()
    corners = [Inputs(args, corner) for corner in args.corners]
    for inputs in corners:
        fatal, _ = inputs.missing()
        for path in fatal:
            fail(f"{path} does not exist")
    if failures:
        finish(args, [])

    with ThreadPoolExecutor(max_workers=len(corners)) as pool:
        errors = list(pool.map(lambda inputs: run_session(inputs, inputs.corner == SLOW), corners))

    report = []
    for inputs, error in zip(corners, errors):
        if error:
            fail(f"{inputs.corner}: {error}")
            continue
        rows = read_facts(inputs.facts)
        if rows is None:
            fail(f"{inputs.corner}: the session ended early, {inputs.facts} is incomplete")
            continue
        judge_inputs(inputs, rows)
        judge_references(inputs, rows, report)
        judge_slack(inputs, rows, report)
    finish(args, report)


def finish(args, report):
    os.makedirs(args.out, exist_ok=True)
    verdict = f"CHECK flat_timing FAIL ({len(failures)} failures)" if failures else "CHECK flat_timing PASS"
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(f"top {os.path.abspath(args.top)}\npartition {os.path.abspath(args.partition)}\n\n")
        handle.write("\n".join(report + [""] + ["FAIL " + message for message in failures] + [verdict, ""]))
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
