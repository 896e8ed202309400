#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import textwrap
from pathlib import Path

import odb

EDGES = ("south", "west", "north", "east")
SUPPLY = ("POWER", "GROUND")
STRAP_SHAPES = ("STRIPE", "RING")
LEF_TOLERANCE_UM = 0.001
PARTITION_MASTER = "rxfe_trib"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def ok(message):
    print(f"ok   {message}")


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def load(path):
    if not Path(path).is_file():
        print(f"FAIL {path} is missing")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL {path} holds no block")
        sys.exit(1)
    return db.getChip().getBlock()


# PINS FROM THE DATABASE
class Level:
    def __init__(self, block, source, kind):
        self.block = block
        self.source = source
        self.kind = kind
        self.name = block.getName()
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        self.pins = []
        self.supplies = []
        self.supply_source = None

    def um(self, value):
        return value / self.dbu

    def edge_of(self, box):
        x0, y0, x1, y1 = self.die
        touches = {"south": box.yMin() == y0, "west": box.xMin() == x0,
                   "north": box.yMax() == y1, "east": box.xMax() == x1}
        return next((edge for edge in EDGES if touches[edge]), None)

    def read_pins(self):
        x0, y0 = self.die[0], self.die[1]
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in SUPPLY:
                continue
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not boxes:
                fail(f"{self.name}: port {bterm.getName()} has no pin shape")
                continue
            for box in boxes:
                edge = self.edge_of(box)
                layer = box.getTechLayer().getName()
                rect = (box.xMin() - x0, box.yMin() - y0, box.xMax() - x0, box.yMax() - y0)
                if edge is None:
                    fail(f"{self.name}: pin {bterm.getName()} on {layer} at "
                         f"({self.um(rect[0]):.3f}, {self.um(rect[1]):.3f}) lies on no edge")
                    continue
                along = 0.5 * (rect[0] + rect[2]) if edge in ("south", "north") else 0.5 * (rect[1] + rect[3])
                width = rect[2] - rect[0] if edge in ("south", "north") else rect[3] - rect[1]
                self.pins.append({"name": bterm.getName(), "direction": bterm.getIoType().lower(),
                                  "type": bterm.getSigType().lower(), "layer": layer, "edge": edge,
                                  "along": along, "width": width, "rect": rect})
        self.pins.sort(key=lambda pin: (EDGES.index(pin["edge"]), pin["along"]))
        if not self.pins:
            fail(f"{self.name}: no signal pins")

    def on_edge(self, edge):
        return [pin for pin in self.pins if pin["edge"] == edge]

    # SUPPLY SHAPES
    def read_supplies(self):
        # Supply ports are the level's supply pins. Without them (the top) the straps of the
        # supply nets stand for the pins, because the abstract publishes the special wiring of
        # VDD and VSS as pin geometry.
        shapes = collections.defaultdict(list)
        nets = [net for net in self.block.getNets() if net.getSigType() in SUPPLY]
        if not nets:
            fail(f"{self.name}: no supply nets")
        ports = [bterm for bterm in self.block.getBTerms() if bterm.getSigType() in SUPPLY]
        if ports:
            self.supply_source = "ports"
            for bterm in ports:
                boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
                if not boxes:
                    fail(f"{self.name}: supply port {bterm.getName()} has no pin shape")
                for box in boxes:
                    shapes[(bterm.getNet().getName(), box.getTechLayer().getName())].append(box)
        else:
            self.supply_source = "straps"
            for net in nets:
                for swire in net.getSWires():
                    for box in swire.getWires():
                        if not box.isVia() and box.getWireShapeType() in STRAP_SHAPES:
                            shapes[(net.getName(), box.getTechLayer().getName())].append(box)
        for net in nets:
            if not any(key[0] == net.getName() for key in shapes):
                fail(f"{self.name}: supply net {net.getName()} has no pin shapes")

        for (net, layer), boxes in sorted(shapes.items()):
            horizontal = sum(1 for box in boxes if box.getDX() >= box.getDY()) * 2 >= len(boxes)
            widths = sorted({box.getDY() if horizontal else box.getDX() for box in boxes})
            centres = sorted({box.yMin() + box.yMax() if horizontal else box.xMin() + box.xMax() for box in boxes})
            pitches = collections.Counter((b - a) / 2 for a, b in zip(centres, centres[1:]))
            self.supplies.append({
                "net": net, "layer": layer, "direction": "horizontal" if horizontal else "vertical",
                "shapes": len(boxes), "tracks": len(centres), "widths": widths,
                "pitches": [pitch for pitch, _ in pitches.most_common()],
                "extent": (min(box.xMin() for box in boxes) - self.die[0], min(box.yMin() for box in boxes) - self.die[1],
                           max(box.xMax() for box in boxes) - self.die[0], max(box.yMax() for box in boxes) - self.die[1]),
            })


# TOP LEVEL RULES
def check_top(level):
    partitions = sorted((inst for inst in level.block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER),
                        key=lambda inst: inst.getName())
    if not partitions:
        fail(f"{level.name}: no instance of {PARTITION_MASTER}, so the lanes are unknown")
        return
    lane_width = {}
    for base in ("in_data", "out_data"):
        width = len({bus_key(bterm.getName())[1] for bterm in level.block.getBTerms()
                     if bus_key(bterm.getName())[0] == base})
        if width == 0 or width % len(partitions):
            fail(f"{level.name}: {base} has {width} bits, which do not split into {len(partitions)} lanes")
            return
        lane_width[base] = width // len(partitions)
    level.lanes = len(partitions)
    level.lane_width = lane_width

    # Data pins
    expected = []
    for lane in range(len(partitions)):
        for base in ("in_data", "out_data"):
            width = lane_width[base]
            expected += [f"{base}[{bit}]" for bit in range(width * lane, width * (lane + 1))]
    data = [pin for pin in level.pins if bus_key(pin["name"])[0] in ("in_data", "out_data")]
    stray = [f"{pin['name']} ({pin['edge']})" for pin in data if pin["edge"] != "south"]
    if stray:
        fail(f"{level.name}: data pins off the south edge: {' '.join(stray)}")
    found = [pin["name"] for pin in level.on_edge("south") if bus_key(pin["name"])[0] in ("in_data", "out_data")]
    wrong = [index for index, (have, want) in enumerate(zip(found, expected)) if have != want]
    if wrong or len(found) != len(expected):
        index = wrong[0] if wrong else min(len(found), len(expected))
        have = found[index] if index < len(found) else "nothing"
        want = expected[index] if index < len(expected) else "nothing"
        fail(f"{level.name}: south data pins out of lane order, position {index + 1} from the west holds "
             f"{have} instead of {want} ({len(wrong)} positions differ)")
    else:
        ok(f"{level.name}: {len(found)} data pins on the south edge in lane order, "
           f"{len(partitions)} lanes of in_data[{lane_width['in_data']}] and out_data[{lane_width['out_data']}]")

    # APB pins
    apb = [pin for pin in level.pins if bus_key(pin["name"])[0].startswith("p")]
    stray = [f"{pin['name']} ({pin['edge']})" for pin in apb if pin["edge"] != "west"]
    if not apb:
        fail(f"{level.name}: no APB pins")
    elif stray:
        fail(f"{level.name}: APB pins off the west edge: {' '.join(stray)}")
    else:
        ok(f"{level.name}: {len(apb)} APB pins on the west edge")

    # Empty edges
    for edge in ("north", "east"):
        pins = level.on_edge(edge)
        if pins:
            fail(f"{level.name}: {len(pins)} pins on the {edge} edge: {' '.join(pin['name'] for pin in pins)}")
        else:
            ok(f"{level.name}: no pins on the {edge} edge")


# LEF CHECK
def read_lef(path, macro):
    if not Path(path).is_file():
        fail(f"{path} is missing")
        return None
    text = Path(path).read_text()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no MACRO {macro}")
        return None
    tokens = match.group(1).replace(";", " ; ").split()

    def statement(start):
        end = tokens.index(";", start)
        return tokens[start:end], end + 1

    lef = {"origin": (0.0, 0.0), "size": None, "pins": {}}
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "PIN":
            name = tokens[position + 1]
            pin = {"direction": None, "use": None, "rects": []}
            lef["pins"][name] = pin
            position += 2
            layer = None
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                word = tokens[position]
                if word in ("PORT", "END"):
                    position += 1
                    continue
                words, position = statement(position)
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif words[0] == "USE":
                    pin["use"] = words[1].lower()
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    pin["rects"].append((layer, tuple(float(value) for value in words[-4:])))
                elif words[0] == "POLYGON":
                    pin["rects"].append((layer, None))
            position += 2
        elif word == "OBS":
            position = tokens.index("END", position) + 1
        else:
            words, position = statement(position)
            if words[0] == "ORIGIN":
                lef["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
    return lef


def check_lef(level, path):
    lef = read_lef(path, level.name)
    if lef is None:
        return
    count = len(failures)
    origin = lef["origin"]
    width, height = level.um(level.die[2] - level.die[0]), level.um(level.die[3] - level.die[1])
    if lef["size"] is None or max(abs(lef["size"][0] - width), abs(lef["size"][1] - height)) > LEF_TOLERANCE_UM:
        fail(f"{path}: SIZE {lef['size']} differs from the die, {width:.3f} x {height:.3f} um")

    # LEF rectangles are relative to the macro origin, the database's to the die's lower-left.
    for pin in level.pins:
        entry = lef["pins"].get(pin["name"])
        if entry is None:
            fail(f"{path}: pin {pin['name']} is missing")
            continue
        if entry["direction"] != pin["direction"]:
            fail(f"{path}: pin {pin['name']} is {entry['direction']}, the database has {pin['direction']}")
        want = tuple(level.um(value) for value in pin["rect"])
        layers = sorted({layer for layer, _ in entry["rects"]})
        if pin["layer"] not in layers:
            fail(f"{path}: pin {pin['name']} is on {' '.join(layers) or 'no layer'}, the database has {pin['layer']}")
            continue
        offsets = []
        for layer, rect in entry["rects"]:
            if layer == pin["layer"] and rect is not None:
                have = (rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1])
                offsets.append(max(abs(a - b) for a, b in zip(have, want)))
        if not offsets:
            fail(f"{path}: pin {pin['name']} has no rectangle on {pin['layer']}")
        elif min(offsets) > LEF_TOLERANCE_UM + 1e-9:
            fail(f"{path}: pin {pin['name']} on {pin['layer']} is {min(offsets) * 1000:.0f} nm "
                 f"from the database's ({' '.join(f'{value:.3f}' for value in want)})")

    signal_names = {pin["name"] for pin in level.pins}
    supply_nets = sorted({supply["net"] for supply in level.supplies})
    for net in supply_nets:
        entry = lef["pins"].get(net)
        if entry is None or entry["use"] not in ("power", "ground"):
            fail(f"{path}: supply pin {net} is missing")
        else:
            lef_layers = sorted({layer for layer, _ in entry["rects"]})
            ok(f"{path}: supply pin {net} on {' '.join(lef_layers)}")
    extra = sorted(set(lef["pins"]) - signal_names - set(supply_nets))
    if extra:
        print(f"note {path}: pins that the database lacks: {' '.join(extra)}")
    if len(failures) == count:
        ok(f"{path}: every one of {len(level.pins)} signal pins present, on its layer and within "
           f"{LEF_TOLERANCE_UM * 1000:.0f} nm of the database")


# DOCUMENT
def paragraph(text):
    return textwrap.wrap(text, 100, break_long_words=False, break_on_hyphens=False) + [""]


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def top_rule(level):
    in_width, out_width = level.lane_width["in_data"], level.lane_width["out_data"]
    return (f"The pins are placed by flow/scripts/floorplan_top.py. The south edge carries the data pins "
            f"lane by lane, ``in_data[{in_width}t..{in_width}t+{in_width - 1}]`` and then "
            f"``out_data[{out_width}t..{out_width}t+{out_width - 1}]``, bits ascending, under partition "
            f"``u_trib<t>`` for t = 0 to {level.lanes - 1}, with ``in_valid``, ``in_block_start``, ``clk``, "
            f"``rst_n`` and ``out_valid`` at the middle of the edge. The APB, scan and test pins are packed "
            f"on the west edge from its south end, scan and test lowest. The north and east edges carry no pins.")


PARTITION_RULE = ("The pins are placed by flow/scripts/floorplan.py. Every signal pin is on the south edge, "
                  "spread evenly over the core width in this order: the inputs (``in_data``, ``in_valid``, "
                  "``in_block_start``, ``rst_n`` and the register bus requests), the outputs (``out_data``, "
                  "``out_valid``, ``out_block_start`` and the register bus responses), then ``scan_en``, "
                  "``test_mode``, ``scan_in`` and ``scan_out``. Every bus goes lowest bit first, and ``clk`` "
                  "is inserted at the middle of the list.")


def level_lines(level):
    um = level.um
    lines = heading(f"{'Top level' if level.kind == 'top' else 'Partition'} {level.name}", "=")
    lines += paragraph(f"The die of {level.name} is {um(level.die[2] - level.die[0]):.3f} x "
                       f"{um(level.die[3] - level.die[1]):.3f} um. "
                       + (top_rule(level) if level.kind == "top" else PARTITION_RULE))
    lines += paragraph("Positions are the centres of the pin shapes along the edge, measured from the die's "
                       "lower-left corner, and the width is that of the shape along the edge. South and north "
                       "pins are listed west to east, west and east pins south to north. The pitch is the "
                       "distance to the previous pin on the same edge.")

    for edge in EDGES:
        pins = level.on_edge(edge)
        lines += heading(f"{edge.capitalize()} edge of {level.name}", "-")
        if not pins:
            lines += ["No pins.", ""]
            continue
        rows = []
        for index, pin in enumerate(pins):
            pitch = f"{um(pin['along'] - pins[index - 1]['along']):.3f}" if index else ""
            rows.append((index + 1, f"``{pin['name']}``", pin["direction"], pin["type"], pin["layer"],
                         f"{um(pin['along']):.3f}", f"{um(pin['width']):.3f}", pitch))
        lines += table(("No.", "Pin", "Direction", "Type", "Layer", "Position (um)", "Width (um)", "Pitch (um)"), rows)

    lines += heading(f"Supply pins of {level.name}", "-")
    if level.supply_source == "ports":
        lines += paragraph("The supply pins are the shapes of the supply ports. They are summarized one line a "
                           "net and a layer.")
    else:
        lines += paragraph("The database has no supply ports, and the abstract publishes the special wiring of "
                           "the supply nets as their pins. The straps are summarized one line a net and a layer. "
                           "The M1 and M2 followpins and the fill patches under the via stacks are left out, "
                           "although the abstract carries them too.")
    lines += paragraph("A track is one strap centre line, which can hold several shapes where macros cut it. "
                       "The pitch lists the spacings between one net's tracks, the most frequent first.")
    rows = []
    for supply in level.supplies:
        pitches = ", ".join(f"{um(pitch):.3f}" for pitch in supply["pitches"][:3])
        if len(supply["pitches"]) > 3:
            pitches += " and others"
        extent = supply["extent"]
        rows.append((supply["net"], supply["layer"], supply["direction"], supply["shapes"], supply["tracks"],
                     ", ".join(f"{um(width):.3f}" for width in supply["widths"]), pitches or "single",
                     f"x {um(extent[0]):.3f} to {um(extent[2]):.3f}, y {um(extent[1]):.3f} to {um(extent[3]):.3f}"))
    lines += table(("Net", "Layer", "Direction", "Shapes", "Tracks", "Width (um)", "Pitch (um)", "Extent (um)"), rows)
    return lines


def write_document(levels, path):
    sources = " and ".join(f"``{level.source}``" for level in levels)
    lines = heading("Pin order", "#")
    lines += paragraph(f"Generated by ``scripts/pin_order.py`` (``make pin-order``) from {sources}. The file is "
                       f"written again after each build rather than edited.")
    for level in levels:
        lines += level_lines(level)
    Path(path).write_text("\n".join(lines).rstrip() + "\n")
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", help="routed database of the top level")
    parser.add_argument("--partition", help="routed database of the partition")
    parser.add_argument("--top-lef", help="abstract LEF of the top level to check against its database")
    parser.add_argument("--partition-lef", help="abstract LEF of the partition to check against its database")
    parser.add_argument("--out", help="reStructuredText file of both levels, written only when the checks pass")
    args = parser.parse_args()
    if not args.top and not args.partition:
        parser.error("give --top, --partition or both")
    if (args.top_lef and not args.top) or (args.partition_lef and not args.partition):
        parser.error("a LEF is checked against the database of its own level")

    levels = []
    for kind, path, lef in (("top", args.top, args.top_lef), ("partition", args.partition, args.partition_lef)):
        if not path:
            continue
        level = Level(load(path), path, kind)
        level.read_pins()
        level.read_supplies()
        if kind == "top":
            check_top(level)
        counts = ", ".join(f"{len(level.on_edge(edge))} {edge}" for edge in EDGES)
        print(f"{level.name}: {len(level.pins)} signal pins ({counts}), "
              f"supply pins from {level.supply_source} on {len(level.supplies)} net and layer pairs")
        levels.append((level, lef))

    # The table depends on the databases alone, so a stale LEF fails the run but not the table.
    if args.out:
        if failures:
            print(f"pin_order: {args.out} not written, the databases fail their checks")
        else:
            write_document([level for level, _ in levels], args.out)
    for level, lef in levels:
        if lef:
            check_lef(level, lef)

    if failures:
        print(f"pin_order: {len(failures)} checks failed")
        sys.exit(1)
    print("pin_order: every check passed")


if __name__ == "__main__":
    main()
