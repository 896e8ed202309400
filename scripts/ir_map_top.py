import argparse
import hashlib
import json
import math
import os
import struct
import subprocess
import sys
import tempfile
import tomllib
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


# FONT
# 5 x 7 glyphs on a 9-row cell, rows top down, the last two rows for descenders
GLYPHS = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 00000 01111 10001 10001 10001 01111 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "j": "00010 00000 00110 00010 00010 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 10001 10001 11110 10000 10000",
    "q": "00000 00000 01111 10001 10001 10001 01111 00001 00001",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01111 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 10001 10001 01111 00001 01110",
    "z": "00000 00000 11111 00010 00100 01000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 00000 01100 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    ";": "00000 01100 01100 00000 01100 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "[": "01110 01000 01000 01000 01000 01000 01110",
    "]": "01110 00010 00010 00010 00010 00010 01110",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "-": "00000 00000 00000 01110 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 00000 11111",
    "+": "00000 00100 00100 11111 00100 00100 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    "<": "00010 00100 01000 10000 01000 00100 00010",
    ">": "01000 00100 00010 00001 00010 00100 01000",
    "*": "00000 00100 10101 01110 10101 00100 00000",
    "#": "01010 01010 11111 01010 11111 01010 01010",
    "&": "01100 10010 10100 01000 10101 10010 01101",
    "@": "01110 10001 00001 01101 10101 10101 01110",
    "!": "00100 00100 00100 00100 00100 00000 00100",
    "?": "01110 10001 00001 00010 00100 00000 00100",
    "'": "00100 00100 01000 00000 00000 00000 00000",
    '"': "01010 01010 01010 00000 00000 00000 00000",
    "$": "00100 01111 10100 01110 00101 11110 00100",
}
GLYPH_WIDTH, GLYPH_HEIGHT = 5, 9
BITMAPS = {}
for character, rows in GLYPHS.items():
    bitmap = np.zeros((GLYPH_HEIGHT, GLYPH_WIDTH), dtype=bool)
    for row, bits in enumerate(rows.split()):
        bitmap[row] = [bit == "1" for bit in bits]
    BITMAPS[character] = bitmap


# PALETTE
# dark blue through green and yellow to red at the limit, magenta above it
LEVELS = 100
STOPS = [(0.0, (25, 35, 120)), (0.17, (30, 100, 210)), (0.33, (40, 175, 190)), (0.5, (90, 195, 90)),
         (0.67, (230, 225, 60)), (0.83, (245, 145, 40)), (1.0, (210, 35, 30))]


def ramp(fraction):
    for (t0, c0), (t1, c1) in zip(STOPS, STOPS[1:]):
        if fraction <= t1:
            f = (fraction - t0) / (t1 - t0)
            return tuple(int(round(a + f * (b - a))) for a, b in zip(c0, c1))
    return STOPS[-1][1]


PALETTE = [ramp(level / (LEVELS - 1)) for level in range(LEVELS)]
NAMED = {"above": (230, 60, 230), "page": (255, 255, 255), "ink": (0, 0, 0), "empty": (190, 190, 190),
         "partition": (255, 255, 255), "sram": (225, 225, 225), "bump": (0, 0, 0), "label": (30, 30, 40),
         "marker": (255, 255, 255), "limit": (200, 0, 0)}
COLOUR = {}
for name, rgb in NAMED.items():
    COLOUR[name] = len(PALETTE)
    PALETTE.append(rgb)


# CANVAS
class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width), COLOUR["page"], dtype=np.uint8)

    def fill(self, left, top, right, bottom, colour):
        height, width = self.pixels.shape
        left, right = max(0, int(left)), min(width, int(right))
        top, bottom = max(0, int(top)), min(height, int(bottom))
        if left < right and top < bottom:
            self.pixels[top:bottom, left:right] = colour

    def frame(self, left, top, right, bottom, colour, thickness=1):
        self.fill(left, top, right, top + thickness, colour)
        self.fill(left, bottom - thickness, right, bottom, colour)
        self.fill(left, top, left + thickness, bottom, colour)
        self.fill(right - thickness, top, right, bottom, colour)

    @staticmethod
    def text_width(text, scale=2):
        return len(text) * (GLYPH_WIDTH + 1) * scale

    def text(self, left, top, text, colour, scale=2, background=None):
        if background is not None:
            self.fill(left - 3, top - 3, left + self.text_width(text, scale) + 2,
                      top + (GLYPH_HEIGHT - 1) * scale + 2, background)
        height, width = self.pixels.shape
        for index, character in enumerate(text):
            bitmap = np.kron(BITMAPS.get(character, BITMAPS["?"]), np.ones((scale, scale), dtype=bool))
            x = int(left) + index * (GLYPH_WIDTH + 1) * scale
            y = int(top)
            rows = slice(max(0, y), min(height, y + bitmap.shape[0]))
            columns = slice(max(0, x), min(width, x + bitmap.shape[1]))
            clipped = bitmap[rows.start - y:rows.stop - y, columns.start - x:columns.stop - x]
            self.pixels[rows, columns][clipped] = colour


def wrap(text, width):
    lines, line = [], ""
    for word in text.split():
        if line and Canvas.text_width(line + " " + word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + ([line] if line else [])


def write_png(path, pixels, notes):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height, width = pixels.shape
    rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8), pixels], axis=1).tobytes()
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", b"".join(bytes(rgb) for rgb in PALETTE)))
        for key, value in notes.items():
            stream.write(chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1", "replace")))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


# GEOMETRY
# Runs inside openroad -python: die, macros with their masters' supply pins, supply nets
def dump_geometry(database, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def microns(box):
        return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]

    masters, macros = {}, []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        macros.append({"name": inst.getName(), "master": master.getName(), "orient": inst.getOrient(),
                       "bbox": microns(inst.getBBox())})
        if master.getName() in masters:
            continue
        pins = {}
        for term in master.getMTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                pins[term.getName()] = [microns(shape) for pin in term.getMPins() for shape in pin.getGeometry()]
        masters[master.getName()] = {"size": [master.getWidth() / scale, master.getHeight() / scale], "pins": pins}
    nets = {net.getName(): net.getSigType() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    with open(output, "w") as stream:
        json.dump({"name": block.getName(), "die": microns(block.getDieArea()), "macros": macros,
                   "masters": masters, "nets": nets}, stream)


def read_geometry(database):
    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, "geometry.json")
        command = ["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
                   "--dump-geometry", str(database), output]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600,
                                    env={**os.environ, "TMPDIR": os.environ.get("TMPDIR", "/tmp")})
        except (OSError, subprocess.TimeoutExpired) as error:
            raise InputError(f"openroad could not read {database}: {error}")
        if result.returncode != 0 or not os.path.exists(output):
            raise InputError(f"openroad could not read {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(output) as stream:
            return json.load(stream)


# Maps a master's point into the die for DEF orientations: rotate or mirror about the
# master's origin, then shift so that the master's box lands on the instance's box.
ORIENTS = {"R0": ((1, 0), (0, 1)), "R90": ((0, -1), (1, 0)), "R180": ((-1, 0), (0, -1)),
           "R270": ((0, 1), (-1, 0)), "MY": ((-1, 0), (0, 1)), "MX": ((1, 0), (0, -1)),
           "MYR90": ((0, -1), (-1, 0)), "MXR90": ((0, 1), (1, 0))}


def placement(macro, master):
    if macro["orient"] not in ORIENTS:
        raise InputError(f"{macro['name']}: orientation {macro['orient']} is not handled")
    matrix = np.array(ORIENTS[macro["orient"]], dtype=float)
    width, height = master["size"]
    corners = matrix @ np.array([[0, width, 0, width], [0, 0, height, height]], dtype=float)
    offset = np.array(macro["bbox"][:2]) - corners.min(axis=1)
    placed = corners.max(axis=1) - corners.min(axis=1)
    box = np.array(macro["bbox"])
    if not np.allclose(placed, box[2:] - box[:2], atol=0.002):
        raise InputError(f"{macro['name']}: box {macro['bbox']} does not fit its master's size {master['size']}")
    return matrix, offset


# INPUTS
def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")


def read_voltages(path, rail):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    names, terminals, values = [], set(), []
    with stream:
        header = stream.readline().rstrip("\r\n").split(",")
        if header == [""]:
            raise InputError(f"{path} is empty")
        if header != COLUMNS:
            raise InputError(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(stream, start=2):
            if not line.endswith("\n"):
                raise InputError(f"{path}:{number}: the last line has no end, so the file is cut short")
            fields = line.rstrip("\r\n").split(",")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                values.append((float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
            names.append(fields[0])
            terminals.add(fields[1])
    if not values:
        raise InputError(f"{path} holds no voltages")
    values = np.array(values)
    if not np.isfinite(values).all():
        raise InputError(f"{path} holds a coordinate or voltage that is not a number")
    if terminals != {rail}:
        raise InputError(f"{path} is for {', '.join(sorted(terminals))}, not {rail}")
    return np.array(names), values


def read_supply(path):
    try:
        with open(path) as stream:
            for line in stream:
                if line.startswith("Supply voltage"):
                    return float(line.split(":", 1)[1].split()[0])
    except (OSError, ValueError, IndexError) as error:
        raise InputError(f"cannot read the supply voltage in {path}: {error}")
    raise InputError(f"no 'Supply voltage' line in {path}")


def database_of(report, given):
    """The run's database: the one given, checked against the run's inputs when it is one of
    them (a frozen run names its start as well), or the only one that the run read."""
    databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    if given:
        named = [name for name in databases if (ROOT / name).resolve() == Path(given).resolve()]
        if not named:
            return Path(given)
        databases = named
    if len(databases) != 1:
        raise InputError(f"the report of {report.get('name')} names {len(databases)} databases in its inputs")
    path = ROOT / databases[0]
    try:
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if digest != report["inputs"][databases[0]]:
        raise InputError(f"{path} has changed since the sign-off run of {report.get('name')}, so its drop "
                         f"would be drawn on another layout")
    return path


def bump_centres(sources, rail, die, pitch, offset, pad):
    points = np.array([[float(x), float(y)] for _, x, y in sources])
    cluster = np.arange(len(points))
    for first in range(len(points)):
        near = np.nonzero(np.abs(points - points[first]).max(axis=1) < pad)[0]
        cluster[near] = cluster[near].min()
    centres = np.array([points[cluster == label].mean(axis=0) for label in np.unique(cluster)])
    steps = (centres - np.array(die[:2]) - offset) / pitch
    grid = np.round(steps)
    if np.abs(steps - grid).max() * pitch > pitch / 10:
        worst = centres[np.abs(steps - grid).max(axis=1).argmax()]
        raise InputError(f"{rail}: the landing points around ({worst[0]:.2f}, {worst[1]:.2f}) are not on the "
                         f"bump grid {offset:g} + {pitch:g} n um")
    parity = 0 if rail == "VDD" else 1
    wrong = [tuple(step) for step in grid.astype(int) if step.sum() % 2 != parity]
    if wrong and rail in ("VDD", "VSS"):
        raise InputError(f"{rail}: bumps at grid steps {wrong[:4]} belong to the other rail")
    return np.array(die[:2]) + offset + pitch * grid


# MAP
def binned(points, values, origin, cell, shape):
    grid = np.full(shape, -np.inf)
    columns = np.clip(((points[:, 0] - origin[0]) / cell).astype(int), 0, shape[1] - 1)
    rows = np.clip(((points[:, 1] - origin[1]) / cell).astype(int), 0, shape[0] - 1)
    np.maximum.at(grid, (rows, columns), values)
    grid[np.isneginf(grid)] = np.nan
    return grid


def spread(grid, passes, where=None):
    grid = grid.copy()
    for _ in range(passes):
        empty = np.isnan(grid) if where is None else np.isnan(grid) & where
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1:-1, :-2], padded[1:-1, 2:], padded[:-2, 1:-1], padded[2:, 1:-1]])
        found = np.where(np.isnan(neighbours), -np.inf, neighbours).max(axis=0)
        fill = empty & np.isfinite(found)
        grid[fill] = found[fill]
    return grid


def macro_pins(geometry, names, nodes, rail):
    found = []
    for macro in geometry["macros"]:
        rows = np.nonzero(names == macro["name"])[0]
        if len(rows) != 1:
            raise InputError(f"{len(rows)} rows for {macro['name']} in the {rail} voltages")
        master = geometry["masters"][macro["master"]]
        matrix, offset = placement(macro, master)
        node = nodes[rows[0]]
        shapes = master["pins"].get(rail)
        if not shapes:
            raise InputError(f"{macro['master']} has no {rail} pin")

        # The drop analysis ties a macro's supply pins to one node at their centroid and draws
        # the macro's current there. That node stands for the voltage at the macro's pins.
        centres = np.array([[(shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2] for shape in shapes])
        centroid = matrix @ centres.mean(axis=0) + offset
        if np.abs(centroid - node[:2]).max() > 0.01:
            raise InputError(f"the {rail} node of {macro['name']} at ({node[0]}, {node[1]}) is not at the "
                             f"centroid ({centroid[0]:.3f}, {centroid[1]:.3f}) of its pins")
        found.append((macro, matrix, offset, rows[0]))
    return found


def footprint(macro, cell_x, cell_y):
    x0, y0, x1, y1 = macro["bbox"]
    return (cell_x > x0) & (cell_x < x1) & (cell_y > y0) & (cell_y < y1)


def cell_centres(box, cell):
    columns = int(math.ceil((box[2] - box[0]) / cell))
    rows = int(math.ceil((box[3] - box[1]) / cell))
    return np.meshgrid(box[0] + (np.arange(columns) + 0.5) * cell, box[1] + (np.arange(rows) + 0.5) * cell)


def supply_drop(geometry, rail, nodes, supply):
    kind = geometry["nets"].get(rail)
    if kind == "POWER":
        return supply - nodes[:, 2]
    if kind == "GROUND":
        return nodes[:, 2].copy()
    raise InputError(f"{rail} is not a supply net of {geometry['name']}")


def rail_map(rail, top, partition, supply, scale, cell):
    geometry, names, nodes = top["geometry"], top["names"], top["nodes"]
    drops = supply_drop(geometry, rail, nodes, supply)
    die = geometry["die"]
    cell_x, cell_y = cell_centres(die, cell)
    macros = macro_pins(geometry, names, nodes, rail)

    # partition's own drop in its own coordinates, its macros at their pin nodes
    partition_geometry = partition["geometry"]
    partition_die = partition_geometry["die"]
    partition_drops = supply_drop(partition_geometry, rail, partition["nodes"], supply)
    partition_points = partition["nodes"][:, :2] - np.array(partition_die[:2])
    master = geometry["masters"].get(partition_geometry["name"])
    if master is None:
        raise InputError(f"no instance of {partition_geometry['name']} in the top")
    width, height = master["size"]
    die_size = np.array(partition_die[2:]) - np.array(partition_die[:2])
    if np.abs(die_size - [width, height]).max() > 0.002:
        raise InputError(f"the partition's die {partition_die} is not the {width} x {height} um of its master "
                         f"in the top")
    local_x, local_y = cell_centres([0, 0, width, height], cell)
    local_macros = macro_pins(partition_geometry, partition["names"], partition["nodes"], rail)
    own = ~np.isin(partition["names"], [macro["name"] for macro, *_ in local_macros])
    local = binned(partition_points[own], partition_drops[own], (0.0, 0.0), cell, local_x.shape)
    for macro, *_, row in local_macros:
        box = np.array(macro["bbox"]) - np.tile(partition_die[:2], 2)
        local[footprint(dict(macro, bbox=list(box)), local_x, local_y)] = partition_drops[row]
    local = spread(local, sum(local.shape))

    # top's own cells
    own = ~np.isin(names, [macro["name"] for macro, *_ in macros])
    drop = binned(nodes[own, :2], scale * drops[own], die[:2], cell, cell_x.shape)
    under_macro = np.zeros(cell_x.shape, dtype=bool)
    for macro, *_ in macros:
        under_macro |= footprint(macro, cell_x, cell_y)
    drop = spread(drop, 2, ~under_macro)
    index = int(np.argmax(np.where(own, drops, -np.inf)))
    worst = {"drop": scale * drops[index], "top": scale * drops[index], "partition": 0.0,
             "x": nodes[index, 0], "y": nodes[index, 1], "where": names[index]}
    top_worst = dict(worst)

    # macros at the top's node of their pins, partitions with their own drop added
    pins = []
    for macro, matrix, offset, row in macros:
        inside = footprint(macro, cell_x, cell_y)
        if macro["master"] != partition_geometry["name"]:
            drop[inside] = scale * drops[row]
            if scale * drops[row] > worst["drop"]:
                worst = {"drop": scale * drops[row], "top": scale * drops[row], "partition": 0.0,
                         "x": nodes[row, 0], "y": nodes[row, 1], "where": macro["name"]}
            continue
        points = matrix.T @ (np.stack([cell_x[inside], cell_y[inside]]) - offset[:, None])
        columns = np.clip((points[0] / cell).astype(int), 0, local.shape[1] - 1)
        rows = np.clip((points[1] / cell).astype(int), 0, local.shape[0] - 1)
        drop[inside] = scale * (drops[row] + local[rows, columns])
        sums = scale * (drops[row] + partition_drops)
        best = int(np.argmax(sums))
        placed = matrix @ partition_points[best] + offset
        pins.append({"name": macro["name"], "pin": scale * drops[row], "worst": sums[best]})
        if sums[best] > worst["drop"]:
            worst = {"drop": sums[best], "top": scale * drops[row], "partition": scale * partition_drops[best],
                     "x": placed[0], "y": placed[1], "where": f"{macro['name']}/{partition['names'][best]}"}
    if not pins:
        raise InputError(f"no instance of {partition_geometry['name']} in the top")
    bound = scale * (drops.max() + partition_drops.max())
    return drop, worst, top_worst, pins, bound


def outlines(top, partition):
    boxes = []
    for macro in top["macros"]:
        if macro["master"] != partition["name"]:
            boxes.append(("sram", macro["name"], macro["bbox"]))
            continue
        boxes.append(("partition", macro["name"], macro["bbox"]))
        matrix, offset = placement(macro, top["masters"][macro["master"]])
        for inner in partition["macros"]:
            box = np.array(inner["bbox"]) - np.tile(partition["die"][:2], 2)
            corners = matrix @ box.reshape(2, 2).T + offset[:, None]
            boxes.append(("sram", f"{macro['name']}/{inner['name']}", [*corners.min(axis=1), *corners.max(axis=1)]))
    return boxes


# PICTURE
def nice_step(span, most):
    for step in (0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 5.0):
        if span / step <= most:
            return step
    return 10.0


def draw(drop, worst, die, boxes, bumps, pad, supply, limit_pct, cell, zoom, title, caption):
    rows, columns = drop.shape
    map_width, map_height = columns * zoom, rows * zoom
    limit = limit_pct / 100 * supply
    step = nice_step(limit_pct, 8)
    top_pct = max(limit_pct + step, math.ceil(100 * worst["drop"] / supply / step) * step)
    margin, line = 16, 24
    mv_width = Canvas.text_width(f"{top_pct * supply * 10:.1f}") + 8
    pct_width = Canvas.text_width(f"limit {limit_pct:g}%") + 8
    width = margin + map_width + 24 + mv_width + 24 + pct_width + margin
    caption_lines = wrap(caption, width - 2 * margin)
    map_top = margin + 2 * line + 8
    height = map_top + map_height + 12 + line * len(caption_lines) + margin
    canvas = Canvas(width, height)
    canvas.text(margin, margin, title, COLOUR["ink"])
    canvas.text(margin, margin + line,
                f"worst {1e3 * worst['drop']:.2f} mV ({100 * worst['drop'] / supply:.2f}%) at "
                f"({worst['x']:.1f}, {worst['y']:.1f}) um, {worst['where']}", COLOUR["ink"])

    # drop
    levels = np.clip(np.round(drop / limit * (LEVELS - 1)), 0, LEVELS - 1)
    image = np.where(drop > limit, COLOUR["above"], levels)
    image = np.where(np.isnan(drop), COLOUR["empty"], image).astype(np.uint8)
    image = np.kron(image[::-1], np.ones((zoom, zoom), dtype=np.uint8))
    canvas.pixels[map_top:map_top + map_height, margin:margin + map_width] = image

    def pixel(x, y):
        return margin + (x - die[0]) / cell * zoom, map_top + map_height - (y - die[1]) / cell * zoom

    # outlines
    for kind, name, box in boxes:
        left, bottom = pixel(*box[:2])
        right, top = pixel(*box[2:])
        if kind == "partition":
            canvas.frame(round(left), round(top), round(right), round(bottom), COLOUR["partition"], 2)
        else:
            canvas.frame(round(left), round(top), round(right), round(bottom), COLOUR["sram"], 1)
    half = pad / 2
    for x, y in bumps:
        left, bottom = (round(value) for value in pixel(x - half, y - half))
        right, top = (round(value) for value in pixel(x + half, y + half))
        canvas.frame(left, top, right, bottom, COLOUR["bump"], 2)
        canvas.frame(left + 2, top + 2, right - 2, bottom - 2, COLOUR["page"], 1)
    for kind, name, box in boxes:
        if kind == "partition":
            left, bottom = pixel(*box[:2])
            right, top = pixel(*box[2:])
            canvas.text((left + right - Canvas.text_width(name)) / 2, (top + bottom) / 2 - 7, name, COLOUR["page"],
                        background=COLOUR["label"])
    canvas.frame(margin - 1, map_top - 1, margin + map_width + 1, map_top + map_height + 1, COLOUR["ink"])

    # worst point
    x, y = (round(value) for value in pixel(worst["x"], worst["y"]))
    offsets = np.hypot(*np.mgrid[-12:13, -12:13])
    for colour, ring in ((COLOUR["ink"], (7.5, 12.5)), (COLOUR["marker"], (9.0, 11.0))):
        mask = (offsets >= ring[0]) & (offsets <= ring[1])
        for dy, dx in zip(*np.nonzero(mask)):
            canvas.fill(x + dx - 12, y + dy - 12, x + dx - 11, y + dy - 11, colour)
    canvas.fill(x - 1, y - 1, x + 2, y + 2, COLOUR["ink"])
    label = f"{1e3 * worst['drop']:.2f} mV, {100 * worst['drop'] / supply:.2f}%"
    label_x = x + 14 if x + 14 + Canvas.text_width(label) < margin + map_width else x - 14 - Canvas.text_width(label)
    label_y = y - 26 if y - 26 > map_top + 4 else y + 12
    canvas.text(label_x, label_y, label, COLOUR["page"], background=COLOUR["label"])

    # scale in mV and percent of the supply
    bar_left = margin + map_width + 24 + mv_width
    bar_right = bar_left + 24
    bar_top, bar_bottom = map_top + line, map_top + map_height

    def bar_y(pct):
        return bar_bottom - pct / top_pct * (bar_bottom - bar_top)

    for position in range(bar_top, bar_bottom):
        pct = (bar_bottom - position - 0.5) / (bar_bottom - bar_top) * top_pct
        colour = COLOUR["above"] if pct > limit_pct else round(pct / limit_pct * (LEVELS - 1))
        canvas.fill(bar_left, position, bar_right, position + 1, colour)
    canvas.frame(bar_left - 1, bar_top - 1, bar_right + 1, bar_bottom + 1, COLOUR["ink"])
    canvas.text(bar_left - 8 - Canvas.text_width("mV"), map_top, "mV", COLOUR["ink"])
    canvas.text(bar_right + 8, map_top, "%", COLOUR["ink"])
    for tick in range(int(round(top_pct / step)) + 1):
        pct = tick * step
        position = round(bar_y(pct))
        canvas.fill(bar_left - 5, position, bar_left, position + 1, COLOUR["ink"])
        canvas.fill(bar_right, position, bar_right + 5, position + 1, COLOUR["ink"])
        millivolts = f"{pct * supply * 10:.1f}"
        canvas.text(bar_left - 8 - Canvas.text_width(millivolts), position - 6, millivolts, COLOUR["ink"])
        if abs(pct - limit_pct) > step / 2:
            canvas.text(bar_right + 8, position - 6, f"{pct:g}", COLOUR["ink"])
    position = round(bar_y(limit_pct))
    canvas.fill(bar_left - 8, position - 1, bar_right + 8, position + 2, COLOUR["limit"])
    canvas.text(bar_right + 8, position - 6, f"limit {limit_pct:g}%", COLOUR["limit"])

    for number, text in enumerate(caption_lines):
        canvas.text(margin, map_top + map_height + 12 + number * line, text, COLOUR["ink"])
    return canvas.pixels


# MAIN
def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def plain(name):
    return str(name).replace("\\", "")



def read_config(path):
    """A sign-off configuration with the files that it includes merged in."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in read_config(name).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            elif isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = value + config[key]
            else:
                config.setdefault(key, value)
    return config


def main():
    parser = argparse.ArgumentParser(description="IR drop maps of the top with its partitions in place")
    parser.add_argument("--top-run", default="build/signoff/rxfe_full", help="the top's sign-off run folder")
    parser.add_argument("--partition-run", default="build/signoff/rxfe_trib",
                        help="the partition's sign-off run folder")
    parser.add_argument("--top-odb", help="default: the database that the top's run read")
    parser.add_argument("--partition-odb", help="default: the database that the partition's run read")
    parser.add_argument("--config", help="the top's sign-off configuration, default signoff/NAME.toml")
    parser.add_argument("--supply", type=float, help="V, default the top's run's")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the power-virus workload's")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, each rail")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--bump-pitch", type=float, default=50.0, help="um")
    parser.add_argument("--bump-offset", type=float, default=25.0, help="um from the die origin")
    parser.add_argument("--pad", type=float, default=16.0, help="um, bump pad size")
    parser.add_argument("--cell", type=float, default=1.0, help="um a map cell")
    parser.add_argument("--zoom", type=int, default=3, help="pixels a map cell")
    parser.add_argument("--caption", help="default: names the runs")
    parser.add_argument("--out", default="runs/rxfe_ir_full", help="pictures go to OUT_RAIL.png")
    parser.add_argument("--summary", help="also write the summary here")
    args = parser.parse_args()

    # runs and databases
    top = {"run": Path(args.top_run)}
    partition = {"run": Path(args.partition_run)}
    for level, given in ((top, args.top_odb), (partition, args.partition_odb)):
        level["report"] = read_json(level["run"] / "report.json")
        level["database"] = database_of(level["report"], given)
        level["geometry"] = read_geometry(level["database"])
    name = top["geometry"]["name"]
    partition_name = partition["geometry"]["name"]
    if partition["report"].get("top") != partition_name:
        raise InputError(f"the partition's run is of {partition['report'].get('top')}, its database of "
                         f"{partition_name}")

    # supply, workload and bumps
    config_path = Path(args.config) if args.config else ROOT / "signoff" / f"{top['report'].get('name')}.toml"
    try:
        config = read_config(config_path)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {config_path}: {error}")
    supply = args.supply or read_supply(top["run"] / "ir" / "VDD.log")
    partition_supply = read_supply(partition["run"] / "ir" / "VDD.log")
    if abs(partition_supply - supply) > 1e-6:
        raise InputError(f"the partition's run is at {partition_supply} V, the top's at {supply} V")
    power = config.get("power", {})
    workload = power.get("workload", "the workload")
    if "from_ns" in power or "to_ns" in power:
        workload += f" from {power.get('from_ns', 0)} to {power.get('to_ns', 'its end')} ns"
    boxes = outlines(top["geometry"], partition["geometry"])

    def figure(value):
        return f"{1e3 * value:.2f} mV ({100 * value / supply:.2f}%)"

    lines = [f"Static IR drop of {name} with its partitions in place, at {args.scale:g} x the power-virus "
             f"power. Written by scripts/ir_map_top.py.",
             f"Runs: {shown(top['run'])} ({name}) and {shown(partition['run'])} ({partition_name}), workload "
             f"{workload}, supply {supply:.3f} V, limit {args.limit:g}% ({10 * args.limit * supply:.2f} mV).",
             f"In a partition: {args.scale:g} x (the top's drop at the node of its supply pins + the partition's "
             f"own drop at that point).", ""]
    pictures = []
    for rail in args.rails:
        sources = config.get("power", {}).get("sources", {}).get(rail)
        if not sources:
            raise InputError(f"{config_path} has no power.sources.{rail}")
        bumps = bump_centres(sources, rail, top["geometry"]["die"], args.bump_pitch, args.bump_offset, args.pad)
        for level in (top, partition):
            level["names"], level["nodes"] = read_voltages(level["run"] / "ir" / f"{rail}.voltage.csv", rail)
        drop, worst, top_worst, pins, bound = rail_map(rail, top, partition, supply, args.scale, args.cell)
        worst["where"] = plain(worst["where"])

        title = f"{name} {rail} static IR drop at {args.scale:g} x power-virus power, partitions in place"
        caption = args.caption or (
            f"Written by scripts/ir_map_top.py from the sign-off runs {shown(top['run'])} ({name}) and "
            f"{shown(partition['run'])} ({partition_name}), workload {workload}, supply {supply:.2f} V. A partition "
            f"shows the top's drop at its supply pins plus its own. White: partitions, grey: SRAMs, black: {rail} "
            f"bumps ({args.pad:g} um pads), light grey: no supply node.")
        pixels = draw(drop, worst, top["geometry"]["die"], boxes, bumps, args.pad, supply, args.limit, args.cell,
                      args.zoom, title, caption)
        pictures.append((f"{args.out}_{rail}.png", pixels, {"Software": "scripts/ir_map_top.py", "Title": title,
                                                             "Description": caption}))

        lines.append(f"{rail} worst {figure(worst['drop'])} at ({worst['x']:.2f}, {worst['y']:.2f}) um, "
                     f"{worst['where']}: top {1e3 * worst['top']:.2f} mV + partition "
                     f"{1e3 * worst['partition']:.2f} mV")
        lines.append(f"{rail} worst of the top's own cells {figure(top_worst['drop'])} at "
                     f"({top_worst['x']:.2f}, {top_worst['y']:.2f}) um, {plain(top_worst['where'])}")
        for pin in pins:
            lines.append(f"{rail} {pin['name']}: top at its pins {1e3 * pin['pin']:.2f} mV, worst with its own "
                         f"{figure(pin['worst'])}")
        lines.append(f"{rail} sum of both levels' worsts {figure(bound)}")
        lines.append(f"{rail} picture {pictures[-1][0]}")
        lines.append("")

    # Nothing is written until every rail has been read, so that a bad input leaves the old pictures.
    for picture, pixels, notes in pictures:
        write_png(picture, pixels, notes)
    text = "\n".join(lines).rstrip() + "\n"
    print(text, end="")
    if args.summary:
        Path(args.summary).write_text(text)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--dump-geometry":
        dump_geometry(sys.argv[2], sys.argv[3])
    else:
        try:
            main()
        except InputError as error:
            print(f"ir_map_top: {error}", file=sys.stderr)
            sys.exit(1)
