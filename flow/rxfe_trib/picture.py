import struct
import sys
import zlib

import odb

MICRONS_PER_PIXEL = 0.25

# palette index: colour
PALETTE = [
    (16, 16, 24),      # 0 background
    (52, 52, 64),      # 1 core
    (150, 210, 120),   # 2 SRAM
    (240, 140, 40),    # 3 FIR
    (240, 210, 60),    # 4 DC removal
    (80, 200, 220),    # 5 AGC
    (70, 110, 230),    # 6 capture
    (190, 110, 220),   # 7 LMS engine
    (90, 200, 110),    # 8 register bank
    (230, 70, 70),     # 9 port registers and glue
    (110, 110, 110),   # 10 taps and end caps
    (255, 255, 255),   # 11 clock tree and pins
    (40, 40, 48),      # 12 fill and decap
]
UNITS = {"u_fir": 3, "u_dc": 4, "u_agc": 5, "u_capture": 6, "u_lms": 7, "u_regs": 8,
         "u_snap_ram0": 9, "u_snap_ram1": 9, "u_preset_ram": 9}


def colour(inst):
    master = inst.getMaster()
    if master.isBlock():
        return 2
    if master.getName().startswith(("FILLER", "DECAP")):
        return 12
    if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL"):
        return 10
    name = inst.getName()
    if name.startswith("clkbuf"):
        return 11
    return UNITS.get(name.split("/")[0], 9) if "/" in name else 9


def write_png(path, pixels, width, height):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\0" + bytes(pixels[y * width:(y + 1) * width]) for y in range(height))
    palette = b"".join(bytes(rgb) for rgb in PALETTE)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", palette))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[-2], sys.argv[-1]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = 1.0 / (MICRONS_PER_PIXEL * block.getDbUnitsPerMicron())
    die = block.getDieArea()
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    pixels = bytearray(width * height)

    def fill(box, index):
        x0, x1 = int(box.xMin() * scale), min(width - 1, int(box.xMax() * scale))
        y0, y1 = int(box.yMin() * scale), min(height - 1, int(box.yMax() * scale))
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * width
            pixels[row + x0:row + x1 + 1] = bytes([index]) * (x1 - x0 + 1)

    fill(block.getCoreArea(), 1)
    insts = sorted(block.getInsts(), key=lambda inst: (not inst.getMaster().isBlock(), colour(inst) == 11))
    for inst in insts:
        if inst.isPlaced():
            fill(inst.getBBox(), colour(inst))

    # routed clock wires over the cells
    for net in block.getNets():
        if not net.getName().startswith("clknet") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    fill(shape.shape, 11)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                fill(box, 11)
    write_png(picture, pixels, width, height)
    print(f"picture: {picture}, {width} x {height} pixels at {MICRONS_PER_PIXEL} um")


if __name__ == "__main__":
    main()
