#!/usr/bin/env python3
"""Usage: check_antenna_strict.py --gds FILE --top CELL --out DIR [--timeout S]"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
METALS = ("m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio")
LAST_RULE = "Executing rule Ant.i"

# The kit's deck flags a gate as protected when a diode joins its net through
# any layer, so a Metal2 piece that meets its diode only on Metal3 passes. The
# copy below counts a diode at each layer only where the net reaches it up to
# that layer, as the wafer sees it while that layer is etched.
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }'),
    ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]


def fail(message):
    print(f"CHECK antenna_strict FAIL: {message}")
    sys.exit(1)


def strict_deck(out):
    source = os.path.join(DECKS, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck is missing: {source}")
    text = open(source).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck has {text.count(old)} copies of '{old}', expected one")
        text = text.replace(old, new)
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{DECKS}'", text,
                          flags=re.MULTILINE)
    if count != 1:
        fail("the kit's antenna deck does not set script_dir once")
    path = os.path.join(out, "strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    gates = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        if not category or not values:
            fail(f"unparsed marker in {report}")
        polygon = values[0]
        ratios = {name: float(number) for name, number in
                  re.findall(r"\[#(\w+)\] float: ([0-9.eE+-]+)", " ".join(values))}
        metal = sum(ratios.get(name, 0.0) for name in METALS)
        numbers = [float(number) for number in re.findall(r"-?[0-9.]+", polygon.split("(", 1)[-1])]
        if len(numbers) < 4:
            fail(f"unparsed marker shape '{polygon}' in {report}")
        xs = numbers[0::2]
        ys = numbers[1::2]
        centre = (round(sum(xs) / len(xs), 2), round(sum(ys) / len(ys), 2))
        entry = gates.setdefault(polygon, {"rules": set(), "ratio": 0.0, "at": centre})
        entry["rules"].add(category)
        entry["ratio"] = max(entry["ratio"], metal)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=7200.0)
    args = parser.parse_args()

    # the deck takes paths as they are given, so every path is made absolute
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    deck = strict_deck(args.out)
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "antenna.log")
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not end within {args.timeout:.0f} s")
    except OSError as error:
        fail(f"cannot run KLayout: {error}")
    if status != 0:
        fail(f"KLayout exited with {status} (see {log})")
    if LAST_RULE not in open(log).read():
        fail(f"the deck did not reach its last rule (see {log})")
    if not os.path.isfile(report):
        fail(f"no report at {report}")

    gates = markers(report)
    for polygon, entry in sorted(gates.items(), key=lambda pair: -pair[1]["ratio"]):
        rules = ", ".join(sorted(entry["rules"]))
        print(f"     {entry['ratio']:7.1f}  at ({entry['at'][0]}, {entry['at'][1]})  {rules}")
    if gates:
        worst = max(entry["ratio"] for entry in gates.values())
        fail(f"{len(gates)} gate shapes break the antenna rules, worst cumulative metal ratio {worst:.1f}")
    print("CHECK antenna_strict PASS: no marker")


if __name__ == "__main__":
    main()
