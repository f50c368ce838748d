# -----------------------------------------------------------------------------
# save_image.py : PNG of the placement, cells coloured by unit
# -----------------------------------------------------------------------------
"""openroad -python flow/save_image.py DATABASE OUTPUT.png [UM_PER_PIXEL]"""

import re
import struct
import sys
import zlib

import odb

UNIT_COLOURS = {
    "u_coef_input": (230, 120, 30),
    "u_dequantizer": (200, 40, 40),
    "u_chroma_from_luma": (220, 170, 0),
    "u_butterfly_unit": (40, 120, 220),
    "u_block_scheduler": (0, 170, 170),
    "u_transpose_store": (120, 60, 200),
    "u_pixel_store": (40, 160, 60),
    "u_xyb_converter": (150, 200, 40),
    "u_apb_registers": (230, 80, 170),
}
OTHER = (110, 110, 110)
MACRO = (70, 70, 80)
MACRO_EDGE = (0, 0, 0)
PIN_EDGE = (255, 255, 255)
BLOCKAGE = (255, 200, 200)
TAP = (215, 215, 215)
BACKGROUND = (250, 250, 250)
CORE = (235, 235, 235)
PORT = (255, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    database, output = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 0.4
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu / scale) + 1
    height = int(die.dy() / dbu / scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, outline=None):
        x1 = int((box.xMin() - die.xMin()) / dbu / scale)
        x2 = max(x1, int((box.xMax() - die.xMin()) / dbu / scale) - 1)
        y1 = int((box.yMin() - die.yMin()) / dbu / scale)
        y2 = max(y1, int((box.yMax() - die.yMin()) / dbu / scale) - 1)
        for y in range(max(0, y1), min(height, y2 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x1), min(width, x2 + 1)):
                edge = outline and (x in (x1, x2) or y in (y1, y2))
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(outline if edge else colour)

    fill(block.getCoreArea(), CORE)
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), BLOCKAGE)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL"):
            fill(inst.getBBox(), TAP)
            continue
        match = re.match(r"^(u_[^/]+)/", inst.getName())
        fill(inst.getBBox(), UNIT_COLOURS.get(match.group(1) if match else "", OTHER))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        fill(inst.getBBox(), MACRO, MACRO_EDGE)
        # the pin edge of the macro, drawn as a light stripe
        box = inst.getBBox()
        pins = [it.getBBox() for it in inst.getITerms() if it.getSigType() not in ("POWER", "GROUND")]
        west = sum(1 for p in pins if p.xMin() == box.xMin())
        stripe = odb.Rect(box.xMin(), box.yMin(), box.xMin() + int(0.8 * dbu), box.yMax()) if west * 2 >= len(pins) \
            else odb.Rect(box.xMax() - int(0.8 * dbu), box.yMin(), box.xMax(), box.yMax())
        fill(stripe, PIN_EDGE)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                grown = odb.Rect(box.xMin() - int(0.6 * dbu), box.yMin() - int(0.6 * dbu),
                                 box.xMax() + int(0.6 * dbu), box.yMax() + int(0.6 * dbu))
                fill(grown, PORT)
    write_png(output, width, height, pixels)
    print(f"save_image: {output}, {width} x {height} pixels at {scale} um per pixel")


if __name__ == "__main__":
    main()
