# ----------------------------------------------------------------------------
# congestion.py  Global route usage map of a psf database as PNG
# ----------------------------------------------------------------------------
# Run by openroad -python, with PSF_PICTURE_ODB and PSF_PICTURE_PNG set.

import os
import struct
import zlib

import odb

SCALE_PX = 3
LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
ADJUSTMENT = 0.25

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PSF_PICTURE_ODB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# One tile is one routing cell of the global router.
grid = block.getGCellGrid()
if grid is None or len(grid.getGridX()) < 2:
    raise SystemExit(f"congestion: {os.environ['PSF_PICTURE_ODB']} has no routing cell grid")
tile = grid.getGridX()[1] - grid.getGridX()[0]
columns = (die.dx() + tile - 1) // tile
rows = (die.dy() + tile - 1) // tile

# Tracks of each layer that cross one tile, less the router's adjustment
capacity = {}
for name in LAYERS:
    layer = tech.findLayer(name)
    capacity[name] = tile / layer.getPitch() * (1.0 - ADJUSTMENT)

# Each guide box takes one track of its layer in every tile it covers.
usage = {name: [[0.0] * columns for _ in range(rows)] for name in LAYERS}
guides = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        name = guide.getLayer().getName()
        if name not in usage:
            continue
        box = guide.getBox()
        for row in range(max(0, (box.yMin() - die.yMin()) // tile), min(rows, (box.yMax() - die.yMin() - 1) // tile + 1)):
            for column in range(max(0, (box.xMin() - die.xMin()) // tile), min(columns, (box.xMax() - die.xMin() - 1) // tile + 1)):
                usage[name][row][column] += 1.0
        guides += 1
if not guides:
    raise SystemExit(f"congestion: {os.environ['PSF_PICTURE_ODB']} holds no global route guides")

# Worst layer of each tile, white at no use through yellow to red at capacity
def color(ratio):
    ratio = min(ratio, 1.2) / 1.2
    if ratio < 0.5:
        return (255, 255, int(255 * (1 - 2 * ratio)))
    return (255, int(255 * (2 - 2 * ratio)), 0)

width = columns * SCALE_PX
height = rows * SCALE_PX
pixels = [bytearray(b"\xff" * 3 * width) for _ in range(height)]
worst = 0.0
for row in range(rows):
    for column in range(columns):
        ratio = max(usage[name][row][column] / capacity[name] for name in LAYERS)
        worst = max(worst, ratio)
        rgb = bytes(color(ratio))
        for y in range((rows - 1 - row) * SCALE_PX, (rows - row) * SCALE_PX):
            pixels[y][3 * column * SCALE_PX:3 * (column + 1) * SCALE_PX] = rgb * SCALE_PX

# SRAM outlines
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x0 = (box.xMin() - die.xMin()) * SCALE_PX // tile
    x1 = min(width - 1, (box.xMax() - die.xMin()) * SCALE_PX // tile)
    y0 = max(0, height - 1 - (box.yMax() - die.yMin()) * SCALE_PX // tile)
    y1 = min(height - 1, height - 1 - (box.yMin() - die.yMin()) * SCALE_PX // tile)
    for y in range(y0, y1 + 1):
        for x in (x0, x1) if y not in (y0, y1) else range(x0, x1 + 1):
            pixels[y][3 * x:3 * x + 3] = b"\x40\x40\x40"

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
          (b"IDAT", zlib.compress(raw, 9)),
          (b"IEND", b"")]
with open(os.environ["PSF_PICTURE_PNG"], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        handle.write(struct.pack(">I", len(data)) + kind + data)
        handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"Congestion: {os.environ['PSF_PICTURE_PNG']}, {width} x {height} pixels, "
      f"{tile / dbu:.2f} um routing cells, worst at {100 * worst:.0f}% of its tracks")
