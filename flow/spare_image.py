# Spare cluster picture

import os
import re
import struct
import zlib

import odb

build = os.environ["BUILD_DIR"]
database = f"{build}/final/final.odb"
if not os.path.exists(database):
    database = f"{build}/place.odb"
picture = f"{build}/reports/spares.png"
MICRONS_PER_PIXEL = 2.0

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron() * MICRONS_PER_PIXEL
die = block.getDieArea()
width = int(die.dx() / scale) + 1
height = int(die.dy() / scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) / scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / scale))
    y0 = int((box.yMin() - die.yMin()) / scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[3 * x:3 * x + 3] = colour


# Draw macros, logic and spares, spares last so that they stay on top
logic = []
spares = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        paint(inst.getBBox(), b"\x70\x70\x70")
    elif master.getType() == "CORE_SPACER":
        continue
    elif inst.getName().startswith("spare_"):
        spares.append(inst)
    else:
        logic.append(inst)
for inst in logic:
    paint(inst.getBBox(), b"\xb8\xc8\xe0")
# A spare that a change has taken drives a net or has an input off the spare tie nets
def used(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() not in ("SIGNAL", "CLOCK") or net is None:
            continue
        if iterm.isOutputSignal() and not inst.getMaster().getName().startswith("sg13g2_tie"):
            return True
        if iterm.isInputSignal() and not re.match(r"spare_\d+_low\d+$", net.getName()):
            return True
    return False


taken = [inst for inst in spares if used(inst)]
for inst in spares:
    box = inst.getBBox()
    grown = odb.Rect(box.xMin() - int(scale), box.yMin() - int(scale), box.xMax() + int(scale), box.yMax() + int(scale))
    paint(grown, b"\x10\x70\x10" if inst in taken else b"\xd0\x10\x10")

# Write the PNG
raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunks = [
    (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
    (b"IDAT", zlib.compress(raw, 9)),
    (b"IEND", b""),
]
with open(picture, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        file.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"spare_image: wrote {picture} from {database}, {len(spares) - len(taken)} free spare cells in red, {len(taken)} used ones in green")
