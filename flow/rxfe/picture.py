import struct
import sys
import zlib

import odb

MICRONS_PER_PIXEL = 0.4

# palette index: colour
PALETTE = [
    (16, 16, 24),      # 0 background
    (60, 60, 72),      # 1 core
    (96, 104, 120),    # 2 partition
    (150, 210, 120),   # 3 SRAM
    (240, 140, 40),    # 4 Gram-Schmidt X
    (240, 210, 60),    # 5 Gram-Schmidt Y
    (80, 200, 220),    # 6 statistics
    (70, 110, 230),    # 7 estimator
    (190, 110, 220),   # 8 history
    (90, 200, 110),    # 9 APB, bridge, register bank
    (230, 70, 70),     # 10 pin and boundary registers, top glue
    (110, 110, 110),   # 11 taps and end caps
    (255, 255, 255),   # 12 pins
    (150, 170, 200),   # 13 M7 wires over the partitions
    (255, 250, 200),   # 14 clock wires
]
UNITS = {"u_gs_x": 4, "u_gs_y": 5, "u_stats": 6, "u_estimator": 7, "u_hist": 8,
         "u_apb": 9, "u_bridge": 9, "u_regs": 9}


def colour(inst):
    master = inst.getMaster()
    if master.getName() == "rxfe_trib":
        return 2
    if master.isBlock():
        return 3
    if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL"):
        return 11
    name = inst.getName()
    return UNITS.get(name.split("/")[0], 10) if "/" in name else 10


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
    insts = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
    for inst in insts:
        # filler would hide the units
        if inst.isPlaced() and inst.getMaster().getType() != "CORE_SPACER":
            fill(inst.getBBox(), colour(inst))
    # routed clock wires and the M7 wires that cross the partitions, over the cells
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        clock = net.getSigType() == "CLOCK" or net.getName().startswith("clknet")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                if clock:
                    fill(shape.shape, 14)
                elif shape.shape.getTechLayer().getName() == "M7":
                    fill(shape.shape, 13)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                fill(box, 12)
    write_png(picture, pixels, width, height)
    print(f"picture: {picture}, {width} x {height} pixels at {MICRONS_PER_PIXEL} um")


if __name__ == "__main__":
    main()
