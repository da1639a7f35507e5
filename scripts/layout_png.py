"""Layout picture for the run records: each placed cell coloured by its unit, macros as boxes.

Run with `openroad -python -exit scripts/layout_png.py`; IMAGE_ODB names the database,
IMAGE_PNG the picture and IMAGE_WIDTH its width in pixels.
"""
import os
import struct
import zlib

from openroad import Design, Tech

# Unit colours, by the first level of the instance name
PALETTE = [
    (230, 97, 1), (253, 184, 99), (94, 60, 153), (178, 171, 210), (27, 158, 119),
    (217, 95, 2), (117, 112, 179), (231, 41, 138), (102, 166, 30), (230, 171, 2),
    (166, 118, 29), (31, 120, 180), (51, 160, 44), (227, 26, 28), (255, 127, 0),
]
BACKGROUND = (24, 24, 24)
CORE = (48, 48, 48)
MACRO = (140, 140, 140)
OTHER = (200, 200, 200)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


tech = Tech()
design = Design(tech)
design.readDb(os.environ["IMAGE_ODB"])
block = design.getBlock()
die = block.getDieArea()
width = int(os.environ.get("IMAGE_WIDTH", "480"))
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = [[BACKGROUND] * width for _ in range(height)]


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[x] = colour


fill(block.getCoreArea(), CORE)
units = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    name = inst.getName()
    unit = name.split(".")[0].split("/")[0] if ("." in name or "/" in name) else ""
    if unit and unit not in units:
        units[unit] = PALETTE[len(units) % len(PALETTE)]
    fill(inst.getBBox(), units.get(unit, OTHER))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO)
write_png(os.environ["IMAGE_PNG"], width, height, pixels)
print("units:", ", ".join(f"{unit} {colour}" for unit, colour in units.items()))
