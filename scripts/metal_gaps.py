#!/usr/bin/env python3
"""Gaps under 18 nm on M1, M2 and M3 of a whole GDS, whatever the edges' lengths.

The kit's spacing rules on M1 to M3 ask at least 18 nm between two edges:
S.1 asks 18 nm when both edges are over 36 nm, and S.2 and S.3 ask 25 and
27 nm when one or both are shorter. The platform's KLayout deck drops every
S.1 marker that touches an edge of 36 nm or less, and its S.3 leaves out
edges under 24 nm, so a gap under 18 nm at a short edge reaches no rule of
the deck. This script measures those gaps on the merged drawing layer of each
metal (the deck's layers: M1 19/0, M2 20/0, M3 30/0), flat over the whole
top cell, with the projection metric of S.1 and gaps inside one polygon
counted too. It writes each gap's edge pair, in um, to the report and fails
on any gap, on a missing file or top cell, and on a metal layer with no
shape.

usage: metal_gaps.py GDS REPORT [THREADS]
"""
import sys

import klayout.db as db

LAYERS = (("M1", 19, 0), ("M2", 20, 0), ("M3", 30, 0))
GAP_NM = 18


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    gds, report_path = sys.argv[1], sys.argv[2]
    threads = int(sys.argv[3]) if len(sys.argv) == 4 else 1

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        sys.exit(f"metal_gaps: cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"metal_gaps: {gds} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu = layout.dbu
    gap = int(round(GAP_NM * 1e-3 / dbu))

    lines = []
    total = 0
    for name, number, datatype in LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit(f"metal_gaps: {gds} has no layer {name} ({number}/{datatype})")
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = True
        if region.is_empty():
            sys.exit(f"metal_gaps: {name} ({number}/{datatype}) has no shape in {top.name}")
        region.threads = threads
        pairs = region.space_check(gap, False, db.Region.Projection)
        count = pairs.count()
        total += count
        lines.append(f"{name}.S: {count} gaps under {GAP_NM} nm")
        for pair in sorted(pairs.each(), key=lambda p: (p.first.p1.y, p.first.p1.x)):
            first, second = pair.first, pair.second
            lines.append(
                "  {} gap {:.1f} nm: ({:.3f}, {:.3f})-({:.3f}, {:.3f}) to ({:.3f}, {:.3f})-({:.3f}, {:.3f}) um".format(
                    name, pair.distance() * dbu * 1e3,
                    first.p1.x * dbu, first.p1.y * dbu, first.p2.x * dbu, first.p2.y * dbu,
                    second.p1.x * dbu, second.p1.y * dbu, second.p2.x * dbu, second.p2.y * dbu))
    lines.append(f"metal_gaps: {total} gaps under {GAP_NM} nm on M1 to M3 in {top.name} of {gds}")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    if total:
        sys.exit(1)


if __name__ == "__main__":
    main()
