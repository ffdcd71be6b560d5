# Placement pictures of the levels side by side, cells colored by the unit that owns them.
# Usage: openroad -python -exit scripts/layout_picture.py OUTPUT.png PIXELS_PER_UM DATABASE [DATABASE ...]
# A database of the top level needs the partition's LEF beside it, as build/rop_part/rop_part.lef.

import struct
import sys
import zlib

import odb

output, scale = sys.argv[1], float(sys.argv[2])
databases = sys.argv[3:]

platform = "/opt/orfs/flow/platforms/asap7/lef/"
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef",
]

# unit colors
palette = {
    "u_blend": (230, 120, 40),
    "u_in": (60, 120, 220),
    "u_tags": (40, 170, 90),
    "u_tracker": (200, 40, 160),
    "u_cache": (140, 90, 200),
    "u_line": (220, 190, 30),
    "u_frag_in": (60, 120, 220),
    "u_kill_in": (40, 170, 190),
    "u_distributor": (40, 170, 90),
    "u_arbiter": (220, 190, 30),
    "u_apb": (200, 40, 160),
    "u_ctrl": (140, 90, 200),
    "u_mbist": (230, 120, 40),
}
other = (150, 150, 150)
macro_fill = (70, 70, 70)


def render(database):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, platform + lef)
    if "rop_top" in database:
        odb.read_lef(db, "build/rop_part/rop_part.lef")
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    die = block.getDieArea()
    width = int(die.dx() / dbu * scale) + 1
    height = int(die.dy() / dbu * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(box, color, shade=1.0):
        x0 = max(0, int((box.xMin() - die.xMin()) / dbu * scale))
        x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) / dbu * scale)))
        y0 = max(0, int((box.yMin() - die.yMin()) / dbu * scale))
        y1 = min(height, max(y0 + 1, int((box.yMax() - die.yMin()) / dbu * scale)))
        red, green, blue = (int(channel * shade) for channel in color)
        for y in range(y0, y1):
            row = (height - 1 - y) * width
            for x in range(x0, x1):
                index = (row + x) * 3
                pixels[index] = red
                pixels[index + 1] = green
                pixels[index + 2] = blue


    # core and rows
    for row in block.getRows():
        fill(row.getBBox(), (235, 235, 235))

    # cells, then macros on top
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        unit = inst.getName().split("/")[0].split(".")[0]
        fill(inst.getBBox(), palette.get(unit, other))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), macro_fill)

    # pins
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                fill(box, (220, 0, 0))

    return width, height, pixels


images = [render(database) for database in databases]
gap = 10
width = sum(image[0] for image in images) + gap * (len(images) - 1)
height = max(image[1] for image in images)
canvas = bytearray(b"\xff" * (width * height * 3))
left = 0
for image_width, image_height, pixels in images:
    for row in range(image_height):
        target = ((height - image_height + row) * width + left) * 3
        canvas[target:target + image_width * 3] = pixels[row * image_width * 3:(row + 1) * image_width * 3]
    left += image_width + gap
pixels = canvas

raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
with open(output, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    for kind, body in (
        (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
        (b"IDAT", zlib.compress(raw, 9)),
        (b"IEND", b""),
    ):
        handle.write(struct.pack(">I", len(body)) + kind + body)
        handle.write(struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))
print(f"{output}: {width} x {height} pixels")
