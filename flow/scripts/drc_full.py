#!/usr/bin/env python3
"""The flow's KLayout deck on the whole die, tile by tile.

The sign-off run reads the deck's markers on a sample of 10 um windows. This
script runs the same deck on every part of the die: the die is cut into tiles,
each tile runs the deck in a process of its own, and a
marker counts in the tile whose core holds its centre. Each tile holds every
shape and instance of the top cell that reaches into it and its margin, whole,
so that no shape is cut.

Each rule's markers are listed with the context the deck found them in (deep
mode): a standard cell's own layout, a via's own layout, or the top cell,
where shapes of different cells and wires meet. A standard cell's own layout
is the kit's and is taken as right; its markers are listed, not judged. A
marker in the top cell or in a via is judged: it fails the check unless the
flow's own example block for the kit (the platform's gcd, built on this
machine by flow/scripts/drc_stock.sh) breaks the same rule, or the rule is
one of the M4 to M7 wire rules that the kit's technology LEF does not give the
router (S.3, S.4, S.5: tip to tip on adjacent tracks, parallel run length),
which are counted and listed but not judged.

Exit status: 0 no judged marker, 1 judged markers, 2 the check could not run
(no file, a tile's deck failed, an unreadable report).
"""
import argparse
import collections
import concurrent.futures
import math
import os
import re
import subprocess
import sys

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"drc_full: cannot run: {error}")

ITEM = re.compile(r"<item>.*?<category>'?([^<']*?)'?</category>\s*<cell>([^<]*)</cell>.*?<values>(.*?)</values>", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def read_markers(path):
    """(rule, context, centre) of each marker; the centre is in the context's own cell, um."""
    with open(path) as handle:
        text = handle.read()
    markers = []
    for rule, context, values in ITEM.findall(text):
        numbers = [float(n) for n in NUMBER.findall(re.sub(r"<value>\s*[\w-]+:", " ", values).replace("</value>", " "))]
        if len(numbers) < 2:
            raise ValueError(f"{path}: a marker of {rule} without coordinates")
        xs, ys = numbers[0::2], numbers[1::2]
        centre = db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        markers.append((rule.strip() or "(unnamed)", context, centre))
    return markers


# Wire rules of M4 to M7 that the kit's technology LEF does not give the router
# (tip to tip on adjacent tracks, and parallel run length), so that no block
# routed by the flow can keep them. Counted and listed, not judged.
UNROUTED = {f"M{n}.S.{rule}" for n in range(4, 8) for rule in (3, 4, 5)}


def context_kind(context, top):
    name = context.split(":")[0]
    if name == top or name.startswith(top + "$"):
        return "top"
    if name.startswith("VIA_") or name.startswith("via"):
        return "via"
    return "cell"


def run_tile(args):
    deck, gds, report, log = args
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--stock", required=True, help="the example block's report (lyrdb)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tile", type=float, default=30.0, help="tile core, um")
    parser.add_argument("--margin", type=float, default=2.0, help="clip margin, um")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--list", type=int, default=20, help="markers listed for each rule")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    for path in (args.gds, args.deck, args.stock):
        if not os.path.exists(path):
            print(f"drc_full: cannot run: {path} is missing")
            return 2
    try:
        stock = {rule for rule, _, _ in read_markers(args.stock)}
    except (OSError, ValueError) as error:
        print(f"drc_full: cannot read the example's report: {error}")
        return 2
    if not stock:
        print(f"drc_full: the example's report {args.stock} has no marker; it cannot have run")
        return 2

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"drc_full: no cell {args.top} in {args.gds}")
        return 2
    die = top.dbbox()
    columns = max(1, math.ceil(die.width() / args.tile))
    rows = max(1, math.ceil(die.height() / args.tile))
    width, height = die.width() / columns, die.height() / rows
    tiles = []
    for row in range(rows):
        for column in range(columns):
            core = db.DBox(die.left + column * width, die.bottom + row * height,
                           die.left + (column + 1) * width, die.bottom + (row + 1) * height)
            name = f"tile_{row:02d}_{column:02d}"
            gds = os.path.join(os.path.abspath(args.work), name + ".gds")
            # Every shape and instance of the top cell that reaches into the tile
            # and its margin, whole, so that nothing is cut; markers outside the
            # tile's core are left to the tile that holds them.
            window = core.enlarged(args.margin, args.margin).to_itype(layout.dbu)
            tile = layout.create_cell(args.top + "$" + name)
            for index in layout.layer_indexes():
                for shape in top.shapes(index).each_overlapping(window):
                    tile.shapes(index).insert(shape)
            for instance in top.each_overlapping_inst(window):
                tile.insert(instance.cell_inst)
            options = db.SaveLayoutOptions()
            options.select_cell(tile.cell_index())
            layout.write(gds, options)
            tiles.append((name, core, gds))
    print(f"drc_full: {len(tiles)} tiles ({columns} x {rows}) of {width:.1f} x {height:.1f} um, "
          f"margin {args.margin} um, {args.jobs} at a time", flush=True)

    jobs = [(os.path.abspath(args.deck), gds, gds[:-4] + ".lyrdb", gds[:-4] + ".log") for _, _, gds in tiles]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        codes = list(pool.map(run_tile, jobs))
    counts = collections.Counter()
    masters = collections.defaultdict(set)
    listed = collections.defaultdict(list)
    failed_tiles = []
    for (name, core, gds), code, job in zip(tiles, codes, jobs):
        if code != 0 or not os.path.exists(job[2]):
            failed_tiles.append(f"{name} (exit {code}, log {job[3]})")
            continue
        try:
            markers = read_markers(job[2])
        except (OSError, ValueError) as error:
            failed_tiles.append(f"{name} ({error})")
            continue
        for rule, context, centre in markers:
            kind = context_kind(context, args.top)
            if kind != "top":
                # found once in the master's own layout, wherever it is placed
                masters[(rule, kind)].add(context.split(":")[0].split("$")[0])
                continue
            if not core.contains(centre):
                continue
            counts[rule] += 1
            if len(listed[rule]) < args.list:
                listed[rule].append(f"{rule} at ({centre.x:.3f}, {centre.y:.3f}) um")
    if failed_tiles:
        print("drc_full: cannot run: the deck failed on " + ", ".join(failed_tiles))
        return 2

    rules = sorted(set(counts) | {rule for rule, _ in masters})
    lines = [f"The flow's deck on the whole die of {args.gds}: {len(tiles)} tiles of {width:.1f} x {height:.1f} um",
             f"Rules that the kit's example block (gcd) breaks too: {', '.join(sorted(stock))}",
             "",
             f"{'rule':<14} {'top':>7} {'vias':>5} {'cells':>5}  judged"]
    failing = []
    for rule in rules:
        # A standard cell's own layout is the kit's, and is taken as right.
        ours = counts[rule] > 0 or bool(masters[(rule, "via")])
        judged = ours and rule not in stock and rule not in UNROUTED
        if judged:
            failing.append(rule)
        lines.append(f"{rule:<14} {counts[rule]:7d} {len(masters[(rule, 'via')]):5d} {len(masters[(rule, 'cell')]):5d}  "
                     + ("FAIL" if judged else "not in the router's rules" if rule in UNROUTED and ours
                        else "as the example" if ours else "the kit's cells"))
    if not rules:
        lines.append("no marker")
    lines.append("")
    lines.append("top: markers where shapes of different cells and wires meet, each in the tile whose core holds it.")
    lines.append("vias, cells: masters whose own layout breaks the rule (the deck reports these once per master).")
    lines.append("")
    for rule in failing:
        lines.extend(listed[rule])
        for kind in ("via", "cell"):
            if masters[(rule, kind)]:
                lines.append(f"{rule} in the {kind} masters {', '.join(sorted(masters[(rule, kind)]))}")
    lines.append("")
    lines.append(f"FAIL: {len(failing)} rules with markers in the top cell or a via that the example does not break: {', '.join(failing)}" if failing
                 else "PASS: every rule with markers in the top cell or a via is one that the example breaks too")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
