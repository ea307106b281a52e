#!/usr/bin/env python3
"""Self-test of the own KLayout decks that sign-off runs (signoff/decks/).

Draws small layouts, runs each deck on them in KLayout's batch mode, as
sign-off calls it ($input, $top_cell, $report), and counts the markers in the
report. A drawn case that breaks the rule must give at least one marker, and a
case that keeps it none. A deck that does not run, or writes no report, or a
report without the rule's category, fails the test.

    selftest_own_decks.py --out DIR
"""
import argparse
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)

# name: (rule, expected markers (None: at least one), boxes in um as (layer, x1, y1, x2, y2))
CASES = {
    "tm2_wide_close": ("TM2.bR", None, [(TOPMETAL2, 0, 0, 100, 8), (TOPMETAL2, 0, 12, 100, 20)]),
    "tm2_wide_clear": ("TM2.bR", 0, [(TOPMETAL2, 0, 0, 100, 8), (TOPMETAL2, 0, 13, 100, 21)]),
    "tm2_wide_short_run": ("TM2.bR", 0, [(TOPMETAL2, 0, 0, 45, 8), (TOPMETAL2, 0, 12, 45, 20)]),
    "tm2_narrow_close": ("TM2.bR", 0, [(TOPMETAL2, 0, 0, 100, 5), (TOPMETAL2, 0, 8, 100, 13)]),
    "tm2_wide_beside_narrow": ("TM2.bR", None, [(TOPMETAL2, 0, 0, 100, 8), (TOPMETAL2, 0, 11, 100, 14)]),
    "tm2_wide_close_in_ind": ("TM2.bR", 0, [(TOPMETAL2, 0, 0, 100, 8), (TOPMETAL2, 0, 12, 100, 20),
                                             (IND, -5, -5, 105, 25)]),
}

DECKS = {"TM2.bR": "signoff/decks/tm2_wide_space.drc"}


def draw(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    for (layer, datatype), x1, y1, x2, y2 in boxes:
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))
    layout.write(path)


def markers(report, rule):
    root = ET.parse(report).getroot()
    names = [c.findtext("name") for c in root.iter("category")]
    if rule not in names:
        raise ValueError(f"report {report} has no category {rule}")
    count = 0
    for item in root.iter("item"):
        if (item.findtext("category") or "").strip("'") == rule:
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    klayout = shutil.which("klayout")
    if klayout is None:
        print("FAIL self-test own-decks: klayout is not on PATH")
        return 1
    failed = 0
    for name, (rule, expected, boxes) in CASES.items():
        gds = os.path.abspath(os.path.join(args.out, name + ".gds"))
        report = os.path.abspath(os.path.join(args.out, name + ".lyrdb"))
        log = os.path.join(args.out, name + ".log")
        if os.path.exists(report):
            os.remove(report)
        draw(gds, boxes)
        with open(log, "w") as handle:
            run = subprocess.run([klayout, "-b", "-r", DECKS[rule], "-rd", f"input={gds}", "-rd", "top_cell=case",
                                  "-rd", f"report={report}"], stdout=handle, stderr=subprocess.STDOUT, timeout=300)
        if run.returncode != 0 or not os.path.exists(report):
            print(f"FAIL {name}: the deck exited {run.returncode} without a report (see {log})")
            failed += 1
            continue
        try:
            found = markers(report, rule)
        except (ValueError, ET.ParseError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        good = found >= 1 if expected is None else found == expected
        want = "at least 1" if expected is None else str(expected)
        print(f"{'PASS' if good else 'FAIL'} {name}: {rule} markers {found}, expected {want}")
        failed += 0 if good else 1
    if failed:
        print(f"FAIL self-test own-decks: {failed} of {len(CASES)} cases")
        return 1
    print(f"PASS self-test own-decks: {len(CASES)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
