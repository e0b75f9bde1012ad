# ============================================================================
# layout_picture.py : PNG of a placed mrt, cells coloured by unit
# ============================================================================

# Run with: openroad -python -exit scripts/layout_picture.py -- ODB PNG [--width N]
#           [--congestion GLOBAL_ROUTE_REPORT]

import argparse
import re
import struct
import sys
import zlib

import odb

# ---------------------------------------------------------------- colours
UNITS = [
    ("tracker.update[0]", (66, 133, 244)),
    ("tracker.update[1]", (52, 168, 83)),
    ("tracker.update[2]", (251, 140, 0)),
    ("tracker.update[3]", (171, 71, 188)),
    ("tracker.overflow_table", (229, 57, 53)),
    ("tracker.dispatch", (0, 172, 193)),
    ("tracker", (120, 144, 156)),
    ("ack_merge", (255, 202, 40)),
    ("sprayer", (141, 110, 99)),
    ("regs", (124, 179, 66)),
    ("apb_bridge", (233, 30, 99)),
]
OTHER = (176, 190, 197)
BACKGROUND = (255, 255, 255)
CORE = (238, 238, 238)
MACRO = (97, 97, 97)
MACRO_PINS = (0, 0, 0)
PORT = (0, 0, 0)

parser = argparse.ArgumentParser()
parser.add_argument("odb_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--congestion", help="congestion report of the global router, drawn over the cells")
argv = sys.argv[1:]
if "--" in argv:
    argv = argv[argv.index("--") + 1:]
args = parser.parse_args(argv)

database = odb.dbDatabase.create()
odb.read_db(database, args.odb_file)
chip = database.getChip()
if chip is None:
    sys.exit(f"error: {args.odb_file} holds no block")
block = chip.getBlock()
die = block.getDieArea()
core = block.getCoreArea()
if die.dx() <= 0:
    sys.exit("error: empty die")

scale = (args.width - 1) / die.dx()
width = args.width
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (width * height))


def paint(box, color, frame=None):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = (y * width) * 3
        if frame is None or y in (y0, y1):
            fill = bytes((frame if frame and y in (y0, y1) else color)) * (x1 - x0 + 1)
            pixels[row + x0 * 3:row + (x1 + 1) * 3] = fill
        else:
            pixels[row + x0 * 3:row + (x1 + 1) * 3] = bytes(color) * (x1 - x0 + 1)
            pixels[row + x0 * 3:row + x0 * 3 + 3] = bytes(frame)
            pixels[row + x1 * 3:row + x1 * 3 + 3] = bytes(frame)


def unit_colour(name):
    name = name.replace("\\", "")
    for prefix, colour in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return colour
    return OTHER


# ---------------------------------------------------------------- units
# Flat synthesis keeps hierarchical names on flops only. Every other cell
# takes the unit of the nearest named cell along its nets, searched
# breadth-first from the flops.
macros = []
cells = []
unit = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif not master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        cells.append(inst)
        colour = unit_colour(inst.getName())
        if colour is not OTHER:
            unit[inst.getId()] = colour

frontier = [inst for inst in cells if inst.getId() in unit]
while frontier:
    following = []
    for inst in frontier:
        colour = unit[inst.getId()]
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() in ("SI", "SE"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 40:
                continue
            for other in net.getITerms():
                if other.getMTerm().getName() in ("SI", "SE"):
                    continue
                neighbour = other.getInst()
                if neighbour.getId() not in unit and not neighbour.getMaster().isBlock():
                    unit[neighbour.getId()] = colour
                    following.append(neighbour)
    frontier = following

# ---------------------------------------------------------------- cells
paint(core, CORE)
counts = {}
for inst in cells:
    colour = unit.get(inst.getId(), OTHER)
    counts[colour] = counts.get(colour, 0) + 1
    paint(inst.getBBox(), colour)

# ---------------------------------------------------------------- macros
# The pin edge of each macro is drawn black, so its orientation shows.
for inst in macros:
    box = inst.getBBox()
    paint(box, MACRO, BACKGROUND)
    # fakeram pins lie on the west edge of the master.
    east = inst.getOrient() in ("MY", "R180")
    edge = int(0.5 * block.getDbUnitsPerMicron())
    if east:
        paint(odb.Rect(box.xMax() - edge, box.yMin(), box.xMax(), box.yMax()), MACRO_PINS)
    else:
        paint(odb.Rect(box.xMin(), box.yMin(), box.xMin() + edge, box.yMax()), MACRO_PINS)

# ---------------------------------------------------------------- congestion
# Each gcell with overflow is drawn from orange (1 track) to dark red (10 and
# more), horizontal and vertical summed, over cells shown in grey.
if args.congestion:
    entry = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(args.congestion) as stream:
        text = stream.read()
    overflow = {}
    for match in entry.finditer(text):
        key = tuple(float(value) for value in match.groups()[1:])
        overflow[key] = overflow.get(key, 0) + int(match.group(1))
    if not overflow:
        sys.exit(f"error: no overflow entry in {args.congestion}")
    for index in range(0, len(pixels), 3):
        grey = (pixels[index] + pixels[index + 1] + pixels[index + 2]) // 3
        grey = 150 + grey * 100 // 255
        pixels[index:index + 3] = bytes((grey, grey, grey))
    dbu = block.getDbUnitsPerMicron()
    for (x0, y0, x1, y1), amount in overflow.items():
        level = min(amount, 10) / 10.0
        colour = (int(255 - 115 * level), int(160 - 160 * level), 0)
        paint(odb.Rect(int(x0 * dbu), int(y0 * dbu), int(x1 * dbu), int(y1 * dbu)), colour)
    print(f"congestion: {len(overflow)} gcells with overflow, {sum(overflow.values())} tracks in all")

# ---------------------------------------------------------------- ports
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        grow = int(0.8 * block.getDbUnitsPerMicron())
        paint(odb.Rect(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow), PORT)

# ---------------------------------------------------------------- legend
swatch = max(8, height // 60)
x = 4
for prefix, colour in UNITS + [("other", OTHER)]:
    if colour not in counts and prefix != "other":
        continue
    for y in range(height - swatch - 4, height - 4):
        pixels[(y * width + x) * 3:(y * width + x + swatch) * 3] = bytes(colour) * swatch
    x += swatch + 4


# ---------------------------------------------------------------- write
def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(args.png_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                 + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))
print(f"wrote {args.png_file} ({width} x {height})")
for prefix, colour in UNITS:
    if colour in counts:
        print(f"{prefix:24s} {counts[colour]:7d} cells")
print(f"{'other':24s} {counts.get(OTHER, 0):7d} cells")
