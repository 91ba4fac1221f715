"""Small PNG of a placed or routed database, with every standard cell coloured by its unit."""

import os
import re
import struct
import sys
import zlib
from collections import Counter

import odb

# Picture width in pixels, breadth-first steps, and the share of logic cells allowed to stay without a unit
WIDTH = 1000
STEPS = 12
UNASSIGNED_LIMIT = 0.02

# Legend text, top-level instances and colour of each unit
UNITS = [
    ("u_ffe equalizer", ("u_ffe",), (214, 39, 40)),
    ("u_hist histograms", ("u_hist",), (31, 119, 180)),
    ("u_est estimator", ("u_est",), (140, 200, 235)),
    ("u_symbuf symbol buffer", ("u_symbuf",), (140, 86, 75)),
    ("u_llr_map mapper", ("u_llr_map",), (255, 127, 14)),
    ("u_burst_seq sequencer", ("u_burst_seq",), (44, 160, 44)),
    ("u_coef coefficients", ("u_coef",), (188, 189, 34)),
    ("u_ring_node ring node", ("u_ring_node",), (148, 103, 189)),
    ("u_mbist_ctrl bist", ("u_mbist_ctrl",), (227, 119, 194)),
    ("u_reset_core and _ring", ("u_reset_core", "u_reset_ring"), (23, 190, 207)),
]
NEUTRALS = [
    ("clock tree", (25, 25, 25)),
    ("no unit", (150, 150, 150)),
    ("fill and taps", (228, 228, 228)),
    ("sram, outlined by unit", (255, 255, 255)),
]
PALETTE = [(255, 255, 255), (0, 0, 0)] + [colour for _, _, colour in UNITS] + [colour for _, colour in NEUTRALS]
UNIT_INDEX = {name: 2 + position for position, (_, names, _) in enumerate(UNITS) for name in names}
BACKGROUND, TEXT = 0, 1
CLOCK, UNASSIGNED, FILL, SRAM = (2 + len(UNITS) + position for position in range(4))
FILL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

# 5 x 8 glyphs, one hex byte per row, bit 4 leftmost, the last row for descenders
GLYPHS = {
    " ": "0000000000000000", "_": "0000000000001f00", "-": "0000001f00000000", ",": "00000000000c0408",
    "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00", "3": "1f02040201110e00",
    "4": "02060a121f020200", "5": "1f101e0101110e00", "6": "0608101e11110e00", "7": "1f01020408080800",
    "8": "0e11110e11110e00", "9": "0e11110f01020c00",
    "a": "00000e010f110f00", "b": "1010161911111e00", "c": "00000e1010110e00", "d": "01010d1311110f00",
    "e": "00000e111f100e00", "f": "0609081c08080800", "g": "00000f11110f010e", "h": "1010161911111100",
    "i": "04000c0404040e00", "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515111100", "n": "0000161911111100", "o": "00000e1111110e00", "p": "00001e11111e1010",
    "q": "00000f11110f0101", "r": "0000161910101000", "s": "00000e100e011e00", "t": "08081c0808090600",
    "u": "0000111111130d00", "v": "00001111110a0400", "w": "0000111115150a00", "x": "0000110a040a1100",
    "y": "00001111110f010e", "z": "00001f0204081f00",
}
GLYPHS = {char: bytes.fromhex(rows) for char, rows in GLYPHS.items()}


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    return UNIT_INDEX.get(re.split(r"[./]", name, maxsplit=1)[0])


# Database
odb_path = os.environ.get("GUSSET_ODB", "")
png_path = os.environ.get("GUSSET_PNG", "")
if not odb_path or not png_path:
    fail("set GUSSET_ODB to the database and GUSSET_PNG to the picture")
if not os.path.isfile(odb_path) or not os.access(odb_path, os.R_OK):
    fail(f"cannot read the database {odb_path}")
with open(odb_path, "rb") as handle:
    if handle.read(8) != b"EHTABDAN":
        fail(f"{odb_path} is not an OpenDB database")
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{odb_path} holds no block")
block = chip.getBlock()


# A net is a clock net when it is typed so or reaches a clock pin
def is_clock_net(net):
    if net.getSigType() == "CLOCK":
        return True
    return any(term.isInputSignal() and term.getMTerm().getSigType() == "CLOCK" for term in net.getITerms())


clock_nets = {
    net.getId() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and is_clock_net(net)
}


def is_clock_cell(inst):
    for term in inst.getITerms():
        net = term.getNet()
        if net is None or net.getId() not in clock_nets:
            continue
        if term.isOutputSignal() or term.getMTerm().getSigType() != "CLOCK":
            return True
    return False


# Cell classes
colour = {}
macros = []
logic = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        if unit_of(inst.getName()) is not None:
            colour[inst.getId()] = unit_of(inst.getName())
    elif master.getType() in FILL_TYPES:
        colour[inst.getId()] = FILL
    elif is_clock_cell(inst):
        colour[inst.getId()] = CLOCK
    else:
        logic.append(inst)
        if unit_of(inst.getName()) is not None:
            colour[inst.getId()] = unit_of(inst.getName())
if not logic:
    fail(f"{odb_path} holds no logic cells")
named = sum(1 for inst in logic if inst.getId() in colour)

# Flat synthesis names the registers, the SRAMs and a few tie cells by their unit and nothing else.
# Each unnamed cell takes the unit that most of its drivers and loads already have, one
# breadth-first step at a time from the named cells, and a tie goes to the nearest of the tied cells.
drivers = {}
loads = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getId() in clock_nets:
        continue
    drivers[net.getId()] = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
    loads[net.getId()] = [term.getInst() for term in net.getITerms() if term.isInputSignal()]

neighbours = {}
for inst in logic:
    if inst.getId() in colour:
        continue
    found = []
    for term in inst.getITerms():
        net = term.getNet()
        if net is None or net.getId() not in drivers:
            continue
        if term.isOutputSignal():
            found += loads[net.getId()]
        elif term.isInputSignal():
            found += drivers[net.getId()]
    neighbours[inst.getId()] = (inst, [other for other in found if colour.get(other.getId()) not in (FILL, CLOCK)])


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(first, second):
    (x0, y0), (x1, y1) = centre(first), centre(second)
    return abs(x0 - x1) + abs(y0 - y1)


steps = 0
ties = 0
while steps < STEPS:
    chosen = {}
    for key, (inst, around) in neighbours.items():
        if key in colour:
            continue
        votes = Counter(colour[other.getId()] for other in around if other.getId() in colour)
        if not votes:
            continue
        best = max(votes.values())
        tied = [index for index, count in votes.items() if count == best]
        if len(tied) > 1:
            ties += 1
            candidates = [other for other in around if colour.get(other.getId()) in tied]
            nearest = min(candidates, key=lambda other: distance(inst, other))
            chosen[key] = colour[nearest.getId()]
        else:
            chosen[key] = tied[0]
    if not chosen:
        break
    colour.update(chosen)
    steps += 1

# Share of the logic cells per unit
per_unit = Counter(colour.get(inst.getId(), UNASSIGNED) for inst in logic)
given = len(logic) - named - per_unit[UNASSIGNED]
print(f"{len(logic)} logic cells, {named} named, {given} given a unit in {steps} breadth-first steps, {ties} of them by a tie")
for text, names, _ in UNITS:
    count = per_unit[UNIT_INDEX[names[0]]]
    print(f"  {text:26} {count:7d} {100 * count / len(logic):6.2f}%")
print(f"  {'no unit':26} {per_unit[UNASSIGNED]:7d} {100 * per_unit[UNASSIGNED] / len(logic):6.2f}%")
print(f"  {'clock tree (not logic)':26} {sum(1 for index in colour.values() if index == CLOCK):7d}")
if per_unit[UNASSIGNED] > UNASSIGNED_LIMIT * len(logic):
    fail(f"{per_unit[UNASSIGNED]} of {len(logic)} logic cells have no unit, more than {100 * UNASSIGNED_LIMIT:g}%")

# Canvas: the die on top, the legend below it
die = block.getDieArea()
scale = WIDTH / die.dx()
die_height = int(round(die.dy() * scale))
legend_rows = -(-(len(UNITS) + len(NEUTRALS)) // 3)
height = die_height + 16 + 20 * legend_rows
pixels = [bytearray([BACKGROUND]) * WIDTH for _ in range(height)]


def fill(x0, y0, x1, y1, index):
    x0, x1 = max(0, x0), min(WIDTH, x1)
    for y in range(max(0, y0), min(height, y1)):
        pixels[y][x0:x1] = bytes([index]) * max(0, x1 - x0)


def fill_box(box, index):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    fill(x0, die_height - y1, x1, die_height - y0, index)


def text_width(text, size):
    return (6 * len(text) - 1) * size


# Text runs left to right, or bottom to top when upright
def draw_text(x, y, text, size, index, upright=False):
    for position, char in enumerate(text):
        for row, bits in enumerate(GLYPHS[char]):
            for column in range(5):
                if not bits & (0x10 >> column):
                    continue
                across, down = (6 * position + column) * size, row * size
                if upright:
                    across, down = row * size, -(6 * position + column + 1) * size
                fill(x + across, y + down, x + across + size, y + down + size, index)


# Cells, with the clock tree drawn last so that it stays visible
cells = [inst for inst in block.getInsts() if inst.isPlaced() and not inst.getMaster().isBlock()]
for inst in sorted(cells, key=lambda inst: colour.get(inst.getId(), UNASSIGNED) == CLOCK):
    fill_box(inst.getBBox(), colour.get(inst.getId(), UNASSIGNED))

# SRAMs: white, a border in the unit colour, the unit and the instance index written upright
for inst in macros:
    box = inst.getBBox()
    fill_box(box, colour.get(inst.getId(), UNASSIGNED))
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = die_height - int((box.yMax() - die.yMin()) * scale)
    y1 = die_height - int((box.yMin() - die.yMin()) * scale)
    fill(x0 + 3, y0 + 3, x1 - 3, y1 - 3, SRAM)
    name = re.split(r"[./]", inst.getName(), maxsplit=1)[0].removeprefix("u_")
    index = re.search(r"\\\[(\d+)\\\]", inst.getName())
    label = f"{name} {index.group(1)}" if index else name
    size = 2 if text_width(label, 2) < y1 - y0 - 8 else 1
    draw_text((x0 + x1) // 2 - 8 * size // 2, (y0 + y1 + text_width(label, size)) // 2, label, size, TEXT, upright=True)

# Legend, three columns
entries = [(text, UNIT_INDEX[names[0]]) for text, names, _ in UNITS]
entries += [(text, CLOCK + position) for position, (text, _) in enumerate(NEUTRALS)]
for position, (text, index) in enumerate(entries):
    x = 8 + (WIDTH // 3) * (position // legend_rows)
    y = die_height + 12 + 20 * (position % legend_rows)
    fill(x, y, x + 16, y + 14, TEXT)
    fill(x + 1, y + 1, x + 15, y + 13, index)
    draw_text(x + 24, y, text, 2, TEXT)

# PNG: 8-bit palette, no interlace
raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 3, 0, 0, 0))
png += chunk(b"PLTE", b"".join(bytes(entry) for entry in PALETTE))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(png_path, "wb") as handle:
    handle.write(png)
print(f"wrote {png_path} ({WIDTH} x {height}, {len(png) // 1024} kB), {len(macros)} SRAMs")
