# Picture of a database: standard cells in grey, clock-tree and clock-gate
# cells in orange, macros as white outlines, the core outline in dark grey,
# north at the top. Written as PNG without the GUI, whose save_image gives
# no image when OpenROAD runs without a display (GUI-0078).
#
# openroad -python -exit scripts/layout_picture.py ODB PNG [WIDTH]
import os
import struct
import sys
import zlib

import odb

if len(sys.argv) < 3:
    sys.exit("usage: layout_picture.py ODB PNG [WIDTH]")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"layout_picture: no database {sys.argv[1]}")
db = odb.dbDatabase.create()
db = odb.read_db(db, sys.argv[1])
if db is None or db.getChip() is None:
    sys.exit(f"layout_picture: cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1100
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(width * height * 3)


def fill(box, colour, outline=False):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if outline and x0 < x < x1 and y0 < y < y1:
                continue
            i = (y * width + x) * 3
            pixels[i:i + 3] = colour


fill(block.getCoreArea(), bytes((60, 60, 60)), outline=True)
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    clock = name.startswith("ICG") or inst.getName().startswith(("clkbuf", "clock_", "clone_"))
    fill(inst.getBBox(), bytes((230, 140, 40)) if clock else bytes((150, 150, 150)))
    cells += 1
macros = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), bytes((255, 255, 255)), outline=True)
        macros += 1
if cells == 0:
    sys.exit("layout_picture: no placed standard cell")

rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"layout_picture: {cells} cells and {macros} macros, {width} x {height} pixels, {sys.argv[2]}")
