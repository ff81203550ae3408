#!/usr/bin/env python3
"""Both checks of the gaps at short edges, on small layouts drawn here.

flow/scripts/short_edge_gaps.py (whole die) and flow/drc/short_edges.drc (the
sign-off run's own deck) must report each gap below its rule and nothing on
the same layout with every gap at its rule. Exits 1 on any difference.
"""
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
NM = 4  # database units per nm

# (layer, rule, gap below the rule in nm, gap at the rule in nm, drawing)
CASES = [
    ("M2", "S.4", 20, 31, "tips"),
    ("M2", "S.2", 21, 25, "tip_side"),
    ("M3", "S.2", 21, 25, "short_side"),
    ("M3", "S.3", 26, 27, "middle_tips"),
    ("M3", "S.5", 30, 31, "mixed_tips"),
]
NUMBERS = {"M2": 20, "M3": 30}


def draw(path, bad):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("top")
    for row, (name, _, below, at, kind) in enumerate(CASES):
        layer = layout.layer(NUMBERS[name], 0)
        gap = below if bad else at
        y = row * 1000  # 1 um apart

        def box(x0, y0, x1, y1):
            top.shapes(layer).insert(db.Box(x0 * NM, (y + y0) * NM, x1 * NM, (y + y1) * NM))

        if kind == "tips":            # two 18 nm line ends on one track
            box(0, 0, 200, 18)
            box(200 + gap, 0, 400, 18)
        elif kind == "tip_side":      # an 18 nm line end facing a 100 nm edge
            box(0, 0, 200, 18)
            box(200 + gap, -41, 260, 59)
        elif kind == "short_side":    # a 34 nm edge beside a long wire
            box(0, 0, 18, 400)
            box(18 + gap, 180, 108 + gap, 214)
        elif kind == "middle_tips":   # two 30 nm ends
            box(0, 0, 200, 30)
            box(200 + gap, 0, 400, 30)
        elif kind == "mixed_tips":    # a 30 nm end facing an 18 nm end
            box(0, 0, 200, 30)
            box(200 + gap, 6, 400, 24)
    layout.write(path)


def expected(bad):
    return sorted(f"{name}.{rule}" for name, rule, *_ in CASES) if bad else []


def run_python(gds, work):
    report = os.path.join(work, os.path.basename(gds) + ".txt")
    result = subprocess.run([sys.executable, os.path.join(HERE, "short_edge_gaps.py"), "--gds", gds,
                             "--top", "top", "--layers", "M2,M3", "--report", report],
                            capture_output=True, text=True)
    found = sorted(line.split()[0] for line in result.stdout.splitlines() if re.match(r"M\d\.S\.\d \d", line))
    return result.returncode, found


def run_deck(gds, work):
    report = os.path.abspath(os.path.join(work, os.path.basename(gds) + ".lyrdb"))
    result = subprocess.run(["klayout", "-b", "-r", os.path.join(HERE, "..", "drc", "short_edges.drc"),
                             "-rd", f"input={gds}", "-rd", "top_cell=top", "-rd", f"report={report}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(report):
        return None
    with open(report) as handle:
        text = handle.read()
    return sorted(re.findall(r"<item>\s*<tags/>\s*<category>'?([^<']+)'?</category>", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failures = 0
    for bad in (True, False):
        gds = os.path.abspath(os.path.join(args.work, "bad.gds" if bad else "good.gds"))
        draw(gds, bad)
        want = expected(bad)
        status, found = run_python(gds, args.work)
        ok = status == (1 if bad else 0) and found == want
        print(f"short_edge_gaps.py on {os.path.basename(gds)}: exit {status}, {found or 'no marker'}: "
              f"{'as expected' if ok else 'WRONG, expected ' + str(want)}")
        failures += not ok
        found = run_deck(gds, args.work)
        ok = found == want
        print(f"short_edges.drc on {os.path.basename(gds)}: {found if found is not None else 'did not run'}: "
              f"{'as expected' if ok else 'WRONG, expected ' + str(want)}")
        failures += not ok
    print("short-edges test: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
