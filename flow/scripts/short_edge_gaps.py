#!/usr/bin/env python3
"""Gaps at short edges on M1 to M3 of a GDS, over the whole die.

The kit's design rule manual (section M1 - M3 Design Rules) sets the spacing
between two edges of M1, M2 or M3 by the edges' lengths:

  S.2  tip to side, one edge <= 36 nm and the other > 36 nm     25 nm
  S.3  tip to tip, both edges from 24 to 36 nm                   27 nm
  S.4  tip to tip, both edges < 24 nm                            31 nm
  S.5  tip to tip, one edge from 24 to 36 nm, the other < 24 nm  31 nm

The flow's KLayout deck codes these rules so that a pair with a long edge
nearby is never reported, and the router's technology LEF asks only 18 nm
from a line end to a side, so both miss such gaps. This script measures them
on the merged shapes of each layer, facing edges only, by projection.

A marker is the kit's when the same gap is found among the standard cells
alone, as placed (their own layout and their abutment), with no shape that
the flow drew (wires, vias, supply grid, pins). Every other marker is the
block's. A marker of the block's on a judged layer (M2 and M3 by default)
fails the check. M1 is measured and not judged: the block draws nothing on
M1 but the rails and the router's V1 landing pads on the cells' M1 pins.
Where a pad does not lie inside its pin's outline it adds short edges, some
within 25 nm of the cell's next M1 shape; on the flow's own example block
for the kit (gcd) every M1 marker is of that kind.

Exit status: 0 no marker of the block's on a judged layer, 1 markers of the
block's on a judged layer, 2 the check could not run (no file, no top cell,
an empty layer).
"""
import argparse
import sys

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"short_edge_gaps: cannot run: {error}")

# layer: (drawing, pin) GDS numbers of the platform's layer map
LAYERS = {"M1": (19, 251), "M2": (20, 251), "M3": (30, 251)}
NM = 4  # database units per nm at the kit's 0.25 nm grid
KIT_CELLS = "*_ASAP7_75t_*"  # the kit's standard cells, of every threshold voltage


def region(layout, top, number, datatypes, cells_only):
    shapes = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        if cells_only:
            # the kit's standard cells only: no top-level shape, no via
            iterator.min_depth = 1
            iterator.unselect_all_cells()
            iterator.select_cells(KIT_CELLS)
        shapes += db.Region(iterator)
    return shapes.merged()


def gaps(shapes, dbu_per_nm):
    """Edge pairs below each rule's spacing, by rule."""
    edges = shapes.edges()
    n = dbu_per_nm
    short = edges.with_length(0, 24 * n, False)          # < 24 nm
    middle = edges.with_length(24 * n, 36 * n + 1, False)  # 24 to 36 nm
    long = edges.with_length(36 * n + 1, None, False)     # > 36 nm
    projection = db.Metrics.Projection
    return {
        "S.2": (short + middle).separation_check(long, 25 * n, False, projection),
        "S.3": middle.space_check(27 * n, False, projection),
        "S.4": short.space_check(31 * n, False, projection),
        "S.5": middle.separation_check(short, 31 * n, False, projection),
    }


def key(pair):
    """The two edges of a marker, in either order."""
    first, second = str(pair.first), str(pair.second)
    return (first, second) if first <= second else (second, first)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--layers", default="M1,M2,M3", help="layers measured")
    parser.add_argument("--judge", default="M2,M3", help="layers whose markers of the block's fail the check")
    parser.add_argument("--report", required=True)
    parser.add_argument("--list", type=int, default=50, help="markers listed for each rule")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"short_edge_gaps: cannot read {args.gds}: {error}")
        return 2
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"short_edge_gaps: no cell {args.top} in {args.gds}")
            return 2
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            print(f"short_edge_gaps: {len(tops)} top cells in {args.gds}, name one with --top")
            return 2
        top = tops[0]
    dbu_per_nm = round(0.001 / layout.dbu)
    if abs(dbu_per_nm * layout.dbu - 0.001) > 1e-12:
        print(f"short_edge_gaps: database unit {layout.dbu} um is not a fraction of 1 nm")
        return 2

    judged = set(args.judge.split(",")) if args.judge else set()
    lines = [f"Gaps at short edges (design rule manual, M1 - M3 Design Rules, S.2 to S.5) in {args.gds}, top cell {top.name}",
             f"Judged: markers of the block's on {', '.join(sorted(judged)) or 'no layer'}",
             "rule        block's   kit's  judged"]
    listed = []
    failed = False
    for name in args.layers.split(","):
        if name not in LAYERS:
            print(f"short_edge_gaps: no layer {name}")
            return 2
        number, pin = LAYERS[name]
        shapes = region(layout, top, number, (0, pin), False)
        if shapes.is_empty():
            print(f"short_edge_gaps: layer {name} is empty in {args.gds}")
            return 2
        cells = region(layout, top, number, (0, pin), True)
        found = gaps(shapes, dbu_per_nm)
        kits = gaps(cells, dbu_per_nm) if not cells.is_empty() else {}
        for rule, pairs in found.items():
            kit = {key(pair) for pair in kits[rule].each()} if rule in kits else set()
            block_pairs = [pair for pair in pairs.each() if key(pair) not in kit]
            lines.append(f"{name}.{rule:<8} {len(block_pairs):8d} {pairs.count() - len(block_pairs):7d}  "
                         + ("yes" if name in judged else "no"))
            failed = failed or (bool(block_pairs) and name in judged)
            for pair in block_pairs[:args.list]:
                box = pair.bbox()
                listed.append(f"{name}.{rule} {pair.distance() / dbu_per_nm:.1f} nm at "
                              f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) "
                              f"to ({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) um")
    lines.append("")
    lines.append("Markers of the block's (at most %d for each rule):" % args.list)
    lines.extend(listed or ["none"])
    lines.append("")
    lines.append(f"FAIL: gaps at short edges in the block's shapes on {', '.join(sorted(judged))}" if failed else
                 f"PASS: no gap at short edges in the block's shapes on {', '.join(sorted(judged))}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
