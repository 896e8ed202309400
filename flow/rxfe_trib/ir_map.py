import argparse
import csv
import struct
import zlib

LEVELS = 64


def ramp(level):
    # dark blue through green and yellow to red
    t = level / (LEVELS - 1)
    stops = [(0.0, (20, 30, 110)), (0.35, (40, 170, 90)), (0.7, (240, 210, 50)), (1.0, (220, 40, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + f * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def column(header, word):
    for index, name in enumerate(header):
        if name.lower().replace("_", " ").split()[0].startswith(word):
            return index
    raise SystemExit(f"ir_map: no column {word} in {header}")


def write_png(path, pixels, width, height):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\0" + bytes(pixels[y * width:(y + 1) * width]) for y in range(height))
    palette = bytes([16, 16, 24]) + b"".join(bytes(ramp(level)) for level in range(LEVELS))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", palette))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="a rail's voltage CSV from the drop analysis")
    parser.add_argument("picture")
    parser.add_argument("--nominal", type=float, required=True, help="the rail's voltage without drop")
    parser.add_argument("--width", type=float, help="die width in um, else the furthest node's")
    parser.add_argument("--height", type=float, help="die height in um, else the furthest node's")
    parser.add_argument("--step", type=float, default=1.0, help="um a cell of the map")
    parser.add_argument("--zoom", type=int, default=3, help="pixels a cell, each way")
    args = parser.parse_args()

    with open(args.voltages) as stream:
        rows = csv.reader(stream)
        header = next(rows)
        x_column, y_column = column(header, "x"), column(header, "y")
        v_column = column(header, "volt")
        nodes = []
        for row in rows:
            if len(row) != len(header):
                raise SystemExit(f"ir_map: unreadable line in {args.voltages}: {row}")
            nodes.append((float(row[x_column]), float(row[y_column]), abs(float(row[v_column]) - args.nominal)))
    if not nodes:
        raise SystemExit(f"ir_map: {args.voltages} has no voltages")

    width = int((args.width or max(x for x, _, _ in nodes)) / args.step) + 1
    height = int((args.height or max(y for _, y, _ in nodes)) / args.step) + 1
    worst = [None] * (width * height)
    for x, y, drop in nodes:
        column_index = min(width - 1, max(0, int(x / args.step)))
        row_index = min(height - 1, max(0, height - 1 - int(y / args.step)))
        cell = row_index * width + column_index
        if worst[cell] is None or drop > worst[cell]:
            worst[cell] = drop
    # Full red is the drop that 99.5% of the nodes stay within, so that a single macro node
    # does not wash out the rest of the map.
    drops = sorted(drop for _, _, drop in nodes)
    top = drops[int(0.995 * (len(drops) - 1))] or drops[-1] or 1.0
    cells = [0 if value is None else 1 + int((LEVELS - 1) * min(1.0, value / top)) for value in worst]
    pixels = bytearray()
    for row in range(height):
        line = b"".join(bytes([cell]) * args.zoom for cell in cells[row * width:(row + 1) * width])
        pixels += line * args.zoom
    write_png(args.picture, pixels, width * args.zoom, height * args.zoom)
    print(f"ir_map: {args.picture}, {len(nodes)} nodes, worst drop {1e3 * drops[-1]:.2f} mV, "
          f"full red at {1e3 * top:.2f} mV")


if __name__ == "__main__":
    main()
