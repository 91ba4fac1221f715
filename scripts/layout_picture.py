"""Small PNG of a placed or routed database for the README: macros, and standard cells coloured by unit.

Run as: GUSSET_ODB=DB GUSSET_PNG=PNG openroad -python -exit scripts/layout_picture.py
"""

import os
import struct
import zlib

import odb

WIDTH = 900

# Units by instance prefix, in the order the legend would give them
UNITS = [
    ("u_ffe", (214, 96, 77)),
    ("u_hist", (67, 147, 195)),
    ("u_est", (146, 197, 222)),
    ("u_symbuf", (253, 174, 97)),
    ("u_llr_map", (244, 109, 67)),
    ("u_burst_seq", (166, 217, 106)),
    ("u_coef", (255, 224, 144)),
    ("u_ring_node", (153, 112, 171)),
    ("u_mbist_ctrl", (194, 165, 207)),
]
OTHER = (200, 200, 200)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)
CORE = (245, 245, 245)


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return colour
    return OTHER


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["GUSSET_ODB"])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(round(die.dy() * scale))
pixels = [bytearray(BACKGROUND * WIDTH) for _ in range(height)]


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        row[3 * max(0, x0):3 * min(WIDTH, x1)] = bytes(colour) * (min(WIDTH, x1) - max(0, x0))


fill(block.getCoreArea(), CORE)
macros = []
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    if inst.getMaster().isBlock():
        macros.append(inst)
        continue
    if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE"):
        continue
    fill(inst.getBBox(), unit_colour(inst.getName()))
for inst in macros:
    fill(inst.getBBox(), MACRO)

# PNG: 8-bit RGB, no interlace
raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(os.environ["GUSSET_PNG"], "wb") as handle:
    handle.write(png)
print(f"wrote {os.environ['GUSSET_PNG']} ({WIDTH} x {height}), {len(macros)} macros")
