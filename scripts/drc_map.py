#!/usr/bin/env python3
"""Where the detailed router's violations lie.

Reads the router's violation report (detailed_route -output_drc) and prints
the count by type and layer, then a map of the die in tiles with the count
in each, north at the top. Any line it cannot read stops it with an error,
as does a report that holds no violation record at all.

usage: drc_map.py REPORT [COLUMNS ROWS] [LAYER]
"""
import re
import sys
from collections import Counter

TYPE = re.compile(r"^violation type: (.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:.*$")
BOX = re.compile(r"^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$")


def read(path):
    markers = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            if SOURCES.match(line):
                continue
            match = BOX.match(line)
            if match and kind is not None:
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            sys.exit(f"drc_map: {path}:{number}: line not understood: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"drc_map: {path}: the last violation has no box")
    return markers


def main():
    if len(sys.argv) not in (2, 4, 5):
        sys.exit(__doc__)
    markers = read(sys.argv[1])
    columns, rows = (int(sys.argv[2]), int(sys.argv[3])) if len(sys.argv) >= 4 else (10, 6)
    if len(sys.argv) == 5:
        markers = [marker for marker in markers if marker[1] == sys.argv[4]]
    if not markers:
        sys.exit(f"drc_map: {sys.argv[1]}: no violation to map")

    print(f"{len(markers)} violations")
    print("\nby layer and type")
    for (layer, kind), count in sorted(Counter((m[1], m[0]) for m in markers).items(),
                                       key=lambda item: -item[1]):
        print(f"  {layer:<6} {kind:<28} {count:>7}")

    xs = [m[2] for m in markers]
    ys = [m[3] for m in markers]
    x_low, x_high, y_low, y_high = min(xs), max(xs), min(ys), max(ys)
    width = (x_high - x_low) / columns or 1.0
    height = (y_high - y_low) / rows or 1.0
    tiles = Counter()
    for x, y in zip(xs, ys):
        column = min(int((x - x_low) / width), columns - 1)
        row = min(int((y - y_low) / height), rows - 1)
        tiles[(column, row)] += 1
    print(f"\nmap: {columns} x {rows} tiles of {width:.1f} x {height:.1f} um from "
          f"({x_low:.1f}, {y_low:.1f}), north at the top")
    for row in reversed(range(rows)):
        print(f"  y {y_low + row * height:7.1f} " +
              " ".join(f"{tiles[(column, row)]:>6}" for column in range(columns)))


if __name__ == "__main__":
    main()
