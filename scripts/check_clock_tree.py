#!/usr/bin/env python3
"""Usage: check_clock_tree.py [--top DIR] [--partition DIR] [--out DIR]"""

import os
import sys

import flat_timing
from flat_timing import PARTITIONS, SLOW, Inputs, fail, failures, note

INSERTION_MAX_NS = 5.1
SKEW_MAX_NS = 0.7
SRAM_CLOCK_PINS = 72

# shares of the two limits in the top and in a partition
TOP_INSERTION_NS = 2.4
PARTITION_INSERTION_NS = 2.4
PARTITION_SPREAD_NS = 0.25
PARTITION_PINS_NS = 0.1


def merge(table, key, side, time):
    late, early = table.get(key, (float("-inf"), float("inf")))
    table[key] = (max(late, time), early) if side == "max" else (late, min(early, time))


class Tree:
    def __init__(self, name):
        self.name = name
        self.parent = {}
        self.children = {}
        self.kind = {}
        # (pin, source edge) -> (late, early) at the pin, whatever its own transition
        self.times = {}
        # (sink, source edge) -> (late, early) at the sink's active transition
        self.sinks = {}

    def add(self, row):
        if len(row) < 7:
            raise ValueError(f"short clock row {row}")
        _, _, pin, parent, kind, active, _ = row[:7]
        self.kind[pin] = kind
        if parent != "-":
            self.parent[pin] = parent
            self.children.setdefault(parent, []).append(pin)
        values = row[7:]
        if len(values) % 5:
            raise ValueError(f"clock row of {pin} has {len(values)} arrival fields")
        for at in range(0, len(values), 5):
            clock, transition, source, side, time = values[at:at + 5]
            if clock != self.name:
                continue
            merge(self.times, (pin, source), side, float(time))
            if kind != "node" and transition == active:
                merge(self.sinks, (pin, source), side, float(time))

    def roots(self):
        return [pin for pin in self.kind if pin not in self.parent]

    def order(self):
        """Pins with every child ahead of its parent."""
        found = []
        waiting = list(self.roots())
        while waiting:
            pin = waiting.pop()
            found.append(pin)
            waiting.extend(self.children.get(pin, []))
        return list(reversed(found))

    def skew(self, source, members):
        """Worst late-minus-early pair among members, less the common path's pessimism, and the pair."""
        best = {}
        worst = (0.0, None, None)
        for pin in self.order():
            if (pin, source) in self.sinks and pin in members:
                late, early = self.sinks[(pin, source)]
                best[pin] = (late, pin, early, pin)
                continue
            below = [best[child] for child in self.children.get(pin, []) if child in best]
            if not below:
                continue
            if len(below) > 1:
                credit = 0.0
                if (pin, source) in self.times:
                    late, early = self.times[(pin, source)]
                    credit = late - early
                lates = sorted(range(len(below)), key=lambda k: -below[k][0])[:2]
                earlies = sorted(range(len(below)), key=lambda k: below[k][2])[:2]
                for i in lates:
                    for j in earlies:
                        if i == j:
                            continue
                        value = below[i][0] - below[j][2] - credit
                        if value > worst[0]:
                            worst = (value, below[i][1], below[j][3])
            late = max(below, key=lambda item: item[0])
            early = min(below, key=lambda item: item[2])
            best[pin] = (late[0], late[1], early[2], early[3])
        return worst


def level(pin):
    for instance in PARTITIONS:
        if pin.startswith(instance + "/"):
            return instance
    return "top"


def budget(label, value, limit):
    verdict = "within" if value <= limit else "over"
    return f"{label} {value:.3f} ns ({verdict} the budget of {limit} ns)"


def judge(tree, report):
    sinks = sorted({pin for pin, _ in tree.sinks})
    if not sinks:
        fail(f"{tree.name} reaches no sink")
        return
    edges = sorted({source for _, source in tree.sinks})
    insertion = max(tree.sinks[key][0] for key in tree.sinks)
    latest = max(tree.sinks, key=lambda key: tree.sinks[key][0])[0]
    registers = [pin for pin in sinks if tree.kind[pin] == "register"]
    srams = [pin for pin in sinks if tree.kind[pin] == "sram"]
    lines = [f"{tree.name}: {len(registers)} registers and {len(srams)} SRAM clock pins",
             f"{tree.name}: insertion {insertion:.3f} ns at {latest} (limit {INSERTION_MAX_NS} ns)"]
    worst = (0.0, None, None)
    for source in edges:
        worst = max(worst, tree.skew(source, set(sinks)), key=lambda item: item[0])
    lines.append(f"{tree.name}: skew {worst[0]:.3f} ns between {worst[1]} and {worst[2]} (limit {SKEW_MAX_NS} ns)")
    if insertion > INSERTION_MAX_NS:
        fail(f"{tree.name} insertion is {insertion:.3f} ns, above {INSERTION_MAX_NS} ns, at {latest}")
    if worst[0] > SKEW_MAX_NS:
        fail(f"{tree.name} skew is {worst[0]:.3f} ns, above {SKEW_MAX_NS} ns, between {worst[1]} and {worst[2]}")

    # levels
    source = "rise"
    own = [pin for pin in sinks if level(pin) == "top" and (pin, source) in tree.sinks]
    if own:
        lates = [tree.sinks[(pin, source)][0] for pin in own]
        own_skew = tree.skew(source, set(own))[0]
        lines.append(f"{tree.name}: top's own {len(own)} sinks at {min(lates):.3f} to {max(lates):.3f} ns, "
                     f"skew {own_skew:.3f} ns")
    entries = {}
    for pin in tree.kind:
        owner = level(pin)
        if owner != "top" and level(tree.parent.get(pin, "")) != owner and (pin, source) in tree.times:
            entries.setdefault(owner, []).append(tree.times[(pin, source)][0])
    partition_lates = []
    for instance in PARTITIONS:
        members = [pin for pin in sinks if level(pin) == instance and (pin, source) in tree.sinks]
        if not members:
            continue
        if instance not in entries:
            fail(f"{tree.name} has no entry into {instance}")
            continue
        entry = max(entries[instance])
        lates = [tree.sinks[(pin, source)][0] for pin in members]
        partition_lates += lates
        spread = max(lates) - min(lates)
        skew = tree.skew(source, set(members))[0]
        lines.append(f"{tree.name}: {instance} pin {entry:.3f} ns, {len(members)} sinks, "
                     + budget("insertion from the pin", max(lates) - entry, PARTITION_INSERTION_NS) + ", "
                     + budget("spread", spread, PARTITION_SPREAD_NS) + f", derated skew {skew:.3f} ns")
    if entries:
        pins = [max(times) for times in entries.values()]
        lines.append(f"{tree.name}: " + budget("latest partition pin", max(pins), TOP_INSERTION_NS) + ", "
                     + budget("pins apart", max(pins) - min(pins), PARTITION_PINS_NS))
        if own and partition_lates:
            lates = [tree.sinks[(pin, source)][0] for pin in own]
            inside = min(partition_lates) <= min(lates) and max(lates) <= max(partition_lates)
            lines.append(f"{tree.name}: top's own sinks {'inside' if inside else 'outside'} the partitions' "
                         f"window of {min(partition_lates):.3f} to {max(partition_lates):.3f} ns")
    for line in lines:
        note(line)
    report.extend(lines)


def main():
    args = flat_timing.options().parse_args()
    inputs = Inputs(args, SLOW)
    fatal, _ = inputs.missing()
    for path in fatal:
        fail(f"{path} does not exist")
    if fatal:
        finish(args, [])
    if flat_timing.fresh(inputs):
        note(f"clock network from {inputs.facts}")
    else:
        error = flat_timing.run_session(inputs, True)
        if error:
            fail(f"{SLOW}: {error}")
            finish(args, [])
    rows = flat_timing.read_facts(inputs.facts)
    if rows is None:
        fail(f"the session ended early, {inputs.facts} is incomplete")
        finish(args, [])
    flat_timing.judge_inputs(inputs, rows)

    trees = {}
    try:
        for row in rows:
            if row[0] == "clock":
                trees.setdefault(row[1], Tree(row[1])).add(row)
    except ValueError as error:
        fail(f"cannot read {inputs.facts}: {error}")
        finish(args, [])
    report = []
    for name in ("clk", "reg_clk"):
        if name not in trees:
            fail(f"no clock {name} in the flat session")
            continue
        judge(trees[name], report)

    unclocked = [row[1] for row in rows if row[0] == "unclocked"]
    if unclocked:
        fail(f"{len(unclocked)} registers are reached by no clock, e.g. {unclocked[0]}")
    sram_pins = {row[1] for row in rows if row[0] == "sram_pin"}
    sinks = {pin for tree in trees.values() for pin, _ in tree.sinks if tree.kind[pin] == "sram"}
    line = f"SRAM clock pins: {len(sinks)} clocked of {len(sram_pins)} in the netlist (expected {SRAM_CLOCK_PINS})"
    note(line)
    report.append(line)
    if len(sinks) != SRAM_CLOCK_PINS:
        missing = sorted(sram_pins - sinks)
        example = f", e.g. {missing[0]} is not clocked" if missing else ""
        fail(f"found {len(sinks)} SRAM clock pins on a clock, not {SRAM_CLOCK_PINS}{example}")
    finish(args, report)


def finish(args, report):
    out = os.path.join(args.out, "clock_tree.txt")
    os.makedirs(args.out, exist_ok=True)
    verdict = f"CHECK clock_tree FAIL ({len(failures)} failures)" if failures else "CHECK clock_tree PASS"
    with open(out, "w") as handle:
        handle.write("\n".join(report + [""] + ["FAIL " + message for message in failures] + [verdict, ""]))
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
