# ----------------------------------------------------------------------------
# picture.py  Placement picture of a psf database as PNG
# ----------------------------------------------------------------------------
# Run by openroad -python, with PSF_PICTURE_ODB and PSF_PICTURE_PNG set and
# PSF_PICTURE_WIDTH optional.

import os
import struct
import zlib

import odb

WIDTH_PX = int(os.environ.get("PSF_PICTURE_WIDTH") or 1500)

# Colors
BACKGROUND = (255, 255, 255)
CORE = (238, 238, 238)
SRAM = (90, 90, 90)
SRAM_PINS = (200, 30, 30)
FLOP = (40, 90, 190)
CLOCK_GATE = (230, 140, 0)
BUFFER = (120, 190, 120)
LOGIC = (150, 170, 200)
PHYSICAL = (205, 205, 205)
FENCE = (230, 120, 0)
PIN = (0, 0, 0)

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PSF_PICTURE_ODB"])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH_PX / die.dx()
height_px = round(die.dy() * scale)
pixels = [bytearray(BACKGROUND * WIDTH_PX) for _ in range(height_px)]


def fill(box, color, outline=False):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(WIDTH_PX - 1, max(x0, int((box.xMax() - die.xMin()) * scale) - 1))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height_px - 1, max(y0, int((die.yMax() - box.yMin()) * scale) - 1))
    for y in range(y0, y1 + 1):
        row = pixels[y]
        columns = range(x0, x1 + 1) if not outline or y in (y0, y1) else (x0, x1)
        for x in columns:
            row[3 * x:3 * x + 3] = bytes(color)


# Core, cells and SRAMs
fill(block.getCoreArea(), CORE)
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    name = master.getName()
    if master.isBlock():
        fill(inst.getBBox(), SRAM)
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        edge = odb.Rect(min(pin.xMin() for pin in pins), min(pin.yMin() for pin in pins),
                        max(pin.xMax() for pin in pins), max(pin.yMax() for pin in pins))
        fill(edge, SRAM_PINS)
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or name.startswith("TAPCELL"):
        fill(inst.getBBox(), PHYSICAL)
    elif name.startswith(("SDF", "DFF")):
        fill(inst.getBBox(), FLOP)
    elif name.startswith("ICG"):
        fill(inst.getBBox(), CLOCK_GATE)
    elif name.startswith(("BUF", "INV", "HB")):
        fill(inst.getBBox(), BUFFER)
    else:
        fill(inst.getBBox(), LOGIC)

# Fences and pins
for region in block.getRegions():
    for box in region.getBoundaries():
        fill(box, FENCE, outline=True)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(box, PIN)

# PNG, one filter byte per row
raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", WIDTH_PX, height_px, 8, 2, 0, 0, 0)),
          (b"IDAT", zlib.compress(raw, 9)),
          (b"IEND", b"")]
with open(os.environ["PSF_PICTURE_PNG"], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        handle.write(struct.pack(">I", len(data)) + kind + data)
        handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"Picture: {os.environ['PSF_PICTURE_PNG']}, {WIDTH_PX} x {height_px} pixels")
