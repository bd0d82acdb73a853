#!/usr/bin/env python3
"""Writes small GDS files for scripts/metal_gaps.py, in the kit's layer numbers.

good: M1, M2 and M3 wires at exactly 18 nm, and an M1 stub whose 35 nm end
      faces a wire at 18 nm.
bad:  the same with the stub's end 15 nm from the wire on M1 (a short edge,
      which the platform's deck leaves out of M1.S.1) and two M3 wires 17 nm
      apart; metal_gaps.py must find exactly these two gaps.
no_m3: the good layout without M3, which the script must refuse to judge.

usage: metal_gaps_layout.py FOLDER
"""
import os
import sys

import klayout.db as db

NM = 4  # database units of 0.25 nm


def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(db.Box(x0 * NM, y0 * NM, x1 * NM, y1 * NM))


def write(path, stub_gap, m3_gap, with_m3=True):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gaps")
    m1 = layout.layer(19, 0)
    m2 = layout.layer(20, 0)
    m3 = layout.layer(30, 0)
    # M1: a long vertical wire, a long neighbour at 18 nm, and a stub whose
    # 35 nm wide end faces the wire's top
    box(top, m1, 0, 0, 18, 1000)
    box(top, m1, 36, 0, 54, 1000)
    box(top, m1, 0, 1000 + stub_gap, 35, 1200)
    # M2: two horizontal wires at 18 nm
    box(top, m2, 0, 2000, 1000, 2018)
    box(top, m2, 0, 2036, 1000, 2054)
    if with_m3:
        box(top, m3, 2000, 0, 2018, 1000)
        box(top, m3, 2018 + m3_gap, 0, 2036 + m3_gap, 1000)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "metal_gaps_good.gds"), 18, 18)
    write(os.path.join(folder, "metal_gaps_bad.gds"), 15, 17)
    write(os.path.join(folder, "metal_gaps_no_m3.gds"), 18, 18, with_m3=False)


if __name__ == "__main__":
    main()
