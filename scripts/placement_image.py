# Usage: ODB=... OUT=....png openroad -python -exit scripts/placement_image.py
import os
import struct
import zlib

import odb

SCALE = 4  # pixels per um
BIN = 8    # pixels per density bin

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int((die.xMax() - die.xMin()) / unit * SCALE) + 1
height = int((die.yMax() - die.yMin()) / unit * SCALE) + 1

# CELL DENSITY PER PIXEL
covered = [[0.0] * (width // BIN + 1) for _ in range(height // BIN + 1)]
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    x = int((box.xMin() + box.xMax()) / 2 / unit * SCALE)
    y = int((box.yMin() + box.yMax()) / 2 / unit * SCALE)
    if 0 <= x < width and 0 <= y < height:
        area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / unit / unit * SCALE * SCALE
        covered[y // BIN][x // BIN] += area / (BIN * BIN)

# BLOCKAGES (the notch)
blocked = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]

def inside(boxes, x, y):
    for box in boxes:
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            return True
    return False

rows = []
for row in range(height - 1, -1, -1):
    line = bytearray([0])
    y_dbu = row / SCALE * unit
    for column in range(width):
        x_dbu = column / SCALE * unit
        if inside(macros, x_dbu, y_dbu):
            pixel = (90, 160, 90)
        elif inside(blocked, x_dbu, y_dbu):
            pixel = (200, 200, 200) if (row + column) % 6 else (150, 150, 150)
        else:
            level = min(1.0, covered[row // BIN][column // BIN])
            shade = int(255 - 200 * level)
            pixel = (shade, shade, 255)
        line += bytes(pixel)
    rows.append(bytes(line))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

with open(os.environ["OUT"], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    image.write(chunk(b"IEND", b""))
print(f"placement_image: {os.environ['OUT']} {width} x {height} pixels, {len(macros)} macros")
