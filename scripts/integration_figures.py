#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import odb

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "pclk")
RAILS = ("VDD", "VSS")
EDGES = ("south", "west", "north", "east")
SRAM_NAMES = {"u_hist/": "history SRAM", "u_snap_ram": "snapshot", "u_preset_ram": "preset"}
SRAM_PINS = {"addr_in": "address", "wd_in": "write data", "we_in": "write enable", "ce_in": "chip enable",
             "rd_out": "read data", "clk": "clock"}
DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV ")
SKEW_TEXT = re.compile(r"^([0-9.e-]+) ns \(at most ([0-9.]+)\), .* of (\d+) port registers over$")
FLAT_LINE = re.compile(r"^flat-timing: (\w+) (\w+) setup wns (-?[0-9.]+) ps tns \S+ ps, hold wns (-?[0-9.]+) ps")
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+) V$", re.M)


class Stop(Exception):
    pass


def read_text(path):
    if not Path(path).is_file():
        raise Stop(f"{path} is missing")
    return Path(path).read_text()


def read_config(path):
    """A sign-off configuration with the files that it includes merged in."""
    config = tomllib.loads(read_text(path))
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


def sha256(path):
    if not Path(path).is_file():
        raise Stop(f"{path} is missing")
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest()


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def um(value):
    return f"{value:.3f}"


# SIGN-OFF RUNS
class Run:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.path = self.folder / "report.json"
        try:
            self.report = json.loads(read_text(self.path))
        except json.JSONDecodeError as error:
            raise Stop(f"{self.path}: {error}")
        self.tables = {}

    def figure(self, name):
        value = self.report.get("figures", {}).get(name)
        if type(value) not in (int, float):
            raise Stop(f"{self.path} has no figure {name}")
        return float(value)

    def item(self, check, name, pattern):
        for entry in self.report.get("checks", {}).get(check, {}).get("items", []):
            if entry.get("name") == name:
                match = pattern.search(entry.get("text", ""))
                if not match:
                    raise Stop(f"{self.path}: {check} item {name} unparsed: {entry.get('text')!r}")
                return [float(value) for value in match.groups()]
        raise Stop(f"{self.path} has no {check} item {name}")

    def timing(self, mode, corner, sram_masters):
        if (mode, corner) in self.tables:
            return self.tables[mode, corner]
        path = self.folder / "timing" / mode / corner / "sta.tsv"
        lines = read_text(path).splitlines()
        if not lines or lines[-1] != "end":
            raise Stop(f"{path} is cut short (no end line)")
        inputs, srams, paths = set(), set(), []
        for line in lines:
            fields = line.split("\t")
            if fields[0] == "port" and len(fields) > 2:
                if fields[2] == "input":
                    inputs.add(fields[1])
            elif fields[0] == "cell" and len(fields) > 3:
                if fields[1] in sram_masters:
                    srams.update(fields[3:])
            elif fields[0] == "slack" and len(fields) == 7 and re.fullmatch(r"-?[0-9.]+", fields[4]):
                paths.append((fields[2], 1000.0 * float(fields[4]), fields[6], fields[5]))
            elif fields[0] in ("port", "cell", "slack"):
                raise Stop(f"{path}: unparsed line {line!r}")
        if not srams:
            raise Stop(f"{path} has no instance of {', '.join(sorted(sram_masters))}")
        self.tables[mode, corner] = inputs, srams, paths
        return self.tables[mode, corner]

    def worst(self, corner, check, sram_masters, where):
        found = []
        for mode in MODES:
            inputs, srams, paths = self.timing(mode, corner, sram_masters)
            found += [path for path in paths if path[0] == check and where(path, inputs, srams)]
        if not found:
            raise Stop(f"{self.folder}: no {check} path at {corner} of the kind asked for")
        return min(found, key=lambda path: path[1])

    def sram_power(self, macro_mw, partition_master=None):
        path = self.folder / "power" / "instances.tsv"
        lines = read_text(path).splitlines()
        header = lines[0].split("\t") if lines else []
        if "cell" not in header or "total_w" not in header:
            raise Stop(f"{path} has no cell and total_w columns")
        cell, total = header.index("cell"), header.index("total_w")
        # Sign-off counts an SRAM with its Liberty power plus the power.macro_mw of the limits file.
        milliwatts, srams, partitions = 0.0, 0, 0
        for line in lines[1:]:
            fields = line.split("\t")
            if fields[cell] in macro_mw:
                milliwatts += 1000.0 * float(fields[total]) + macro_mw[fields[cell]]
                srams += 1
            partitions += fields[cell] == partition_master
        if srams == 0:
            raise Stop(f"{path} has no instance of {', '.join(sorted(macro_mw))}")
        return milliwatts, partitions


def limits(path):
    config = tomllib.loads(read_text(path))
    share = config.get("limits", {}).get("ir_drop_pct")
    macro_mw = config.get("power", {}).get("macro_mw")
    if share is None or not macro_mw:
        raise Stop(f"{path} lacks limits.ir_drop_pct or power.macro_mw")
    return share, macro_mw


def flat_slacks(folder):
    setup, hold = [], []
    for mode in MODES:
        for corner, found in (("SS", setup), ("FF", hold)):
            path = Path(folder) / f"{mode}_{corner}" / "sta.log"
            lines = [FLAT_LINE.match(line) for line in read_text(path).splitlines()]
            lines = [match for match in lines if match and match.group(1, 2) == (mode, corner)]
            if not lines:
                raise Stop(f"{path} has no 'flat-timing: {mode} {corner} setup wns' line")
            found.append(float(lines[-1].group(3 if corner == "SS" else 4)))
    return min(setup), min(hold)


# LAYOUT AND ABSTRACT
def load_block(path):
    if not Path(path).is_file():
        raise Stop(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Stop(f"{path} holds no block")
    return db.getChip().getBlock()


def abstract(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not size or not obs:
        raise Stop(f"{path} has no SIZE or OBS")
    boxes = []
    for line in obs.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words and words[0] == "RECT" and len(words) == 5:
            boxes.append([float(word) for word in words[1:]])
        elif words and words[0] != "LAYER":
            raise Stop(f"{path}: unparsed OBS line {line.strip()!r}")
    if not boxes:
        raise Stop(f"{path} has no OBS rectangle")
    width, height = float(size.group(1)), float(size.group(2))
    return width, height, min(box[0] for box in boxes), min(box[1] for box in boxes), \
        width - max(box[2] for box in boxes), height - max(box[3] for box in boxes)


def bumps(path, width, height, pitch, offset):
    sources = read_config(path).get("power", {}).get("sources", {})
    found, points = {}, {}
    for rail in RAILS:
        if not sources.get(rail):
            raise Stop(f"{path} has no power.sources.{rail}")
        points[rail] = len(sources[rail])
        for _, x, y in sources[rail]:
            bump = (round((x - offset) / pitch), round((y - offset) / pitch))
            if found.setdefault(bump, rail) != rail:
                raise Stop(f"{path}: bump {bump} has landing points of both rails")
    columns = sorted({i for i, _ in found})
    rows = sorted({j for _, j in found})
    if len(found) != len(columns) * len(rows) or columns != list(range(len(columns))) \
            or rows != list(range(len(rows))):
        raise Stop(f"{path}: the landing points do not fill a bump array from (0, 0)")
    if offset + pitch * columns[-1] > width or offset + pitch * rows[-1] > height:
        raise Stop(f"{path}: bumps stand outside the {width:.3f} x {height:.3f} um outline (sources of another outline?)")
    for (i, j), rail in found.items():
        if rail != RAILS[(i + j) % 2]:
            raise Stop(f"{path}: bump ({i}, {j}) is {rail}, off the checkerboard")
    count = {rail: sum(1 for value in found.values() if value == rail) for rail in RAILS}
    return (f"{len(found)} (i = 0 to {columns[-1]}, j = 0 to {rows[-1]}), {count['VDD']} VDD and {count['VSS']} VSS, "
            f"with {points['VDD']} VDD and {points['VSS']} VSS landing points"), count["VDD"]


def single(values, what):
    if len(set(values)) != 1:
        raise Stop(f"the {what} differ ({', '.join(sorted(set(values)))}), and the table gives one")
    return values[0]


def layout(path, partition_master, sram_masters):
    block = load_block(path)
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    figures = {"width": die.dx() / dbu, "height": die.dy() / dbu}

    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == partition_master),
                        key=lambda inst: inst.getBBox().xMin())
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in sram_masters),
                   key=lambda inst: inst.getName())
    if len(partitions) < 2 or not srams:
        raise Stop(f"{path}: {len(partitions)} instances of {partition_master} and {len(srams)} SRAMs")
    figures["partitions"] = [(inst.getName(), (inst.getBBox().xMin() - die.xMin()) / dbu,
                              (inst.getBBox().yMin() - die.yMin()) / dbu) for inst in partitions]
    figures["partition_orient"] = single([inst.getOrient() for inst in partitions], "partition orientations")
    figures["srams"] = [(inst.getName(), (inst.getBBox().xMin() - die.xMin()) / dbu,
                         (inst.getBBox().yMin() - die.yMin()) / dbu) for inst in srams]
    figures["sram_orient"] = single([inst.getOrient() for inst in srams], "SRAM orientations")
    figures["sram_size"] = single([f"{inst.getMaster().getWidth() / dbu:.2f} x {inst.getMaster().getHeight() / dbu:.2f}"
                                   for inst in srams], "SRAM sizes")

    # band, centre column and channels
    boxes = [inst.getBBox() for inst in partitions]
    gaps = [(right.xMin() - left.xMax()) / dbu for left, right in zip(boxes, boxes[1:])]
    figures["band"] = (min(box.yMin() for box in boxes) - core.yMin()) / dbu
    figures["column"] = gaps.pop(len(gaps) // 2)
    figures["channels"] = gaps

    # pins by edge
    pins = {edge: [] for edge in EDGES}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        edge = ("south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else
                "west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else None)
        layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
        if edge is None or not layers:
            raise Stop(f"{path}: pin {bterm.getName()} lies on no edge")
        along = (box.xMin() + box.xMax() - 2 * die.xMin() if edge in ("south", "north")
                 else box.yMin() + box.yMax() - 2 * die.yMin()) / 2 / dbu
        pins[edge].append((bterm.getName(), along, layers))
    figures["pins"] = pins
    return figures


def pin_row(edge, pins):
    axis = "x" if edge in ("south", "north") else "y"
    layers = " and ".join(sorted(set().union(*(layers for _, _, layers in pins))))
    along = [position for _, position, _ in pins]
    clocks = [f"``{name}`` at {um(position)} um" for name, position, _ in pins if name in CLOCKS]
    return ", ".join([f"{len(pins)} on {layers}", f"{axis} = {um(min(along))} to {um(max(along))} um"] + clocks)


def sram_pin(pin):
    instance, _, name = pin.rpartition("/")
    sram = next((text for prefix, text in SRAM_NAMES.items() if instance.startswith(prefix)), None)
    if sram is None or bus(name) not in SRAM_PINS:
        raise Stop(f"no description for the SRAM pin {pin} (SRAM_NAMES, SRAM_PINS)")
    return f"{sram} {SRAM_PINS[bus(name)]}"


def listed(*names):
    return " and ".join([", ".join(names[:-1]), names[-1]] if len(names) > 1 else names)


def two_ports(first, second):
    if bus(first[2]) == bus(second[2]):
        return f"{first[1]:.1f} ps and {second[1]:.1f} ps (``{bus(first[2])}``)"
    return f"{first[1]:.1f} ps (``{bus(first[2])}``), {second[1]:.1f} ps (``{bus(second[2])}``)"


# TABLE
def figures(args):
    top, partition = Run(args.top_run), Run(args.partition_run)
    partition_master = partition.report.get("top")
    if sha256(partition.path) not in top.report.get("inputs", {}).values():
        raise Stop(f"{partition.path} is not the partition report that {top.folder} read")
    # The build folder may hold a newer layout than the one signed off, so the database must be
    # the one the top's run read (by its digest) or that run's own copy.
    own_copy = Path(args.odb).resolve() == (top.folder / "layout" / "final.odb").resolve()
    if not own_copy and sha256(args.odb) not in top.report.get("inputs", {}).values():
        raise Stop(f"{args.odb} is not the layout that {top.folder} signed off "
                   f"(rebuilt since?); give --odb {top.folder / 'layout' / 'final.odb'} or sign off again")
    top_share, top_macro_mw = limits(args.top_limits)
    partition_share, partition_macro_mw = limits(args.partition_limits)

    # layout
    plan = layout(args.odb, partition_master, top_macro_mw)
    width, height, west, south, east, north = abstract(args.lef)
    if abs(width - plan["width"]) > 0.0005 or abs(height - plan["height"]) > 0.0005:
        raise Stop(f"{args.lef} is {width} x {height} um, the layout {plan['width']} x {plan['height']} um")
    if west or south:
        raise Stop(f"{args.lef} leaves the south or west edge open")
    bump_text, vdd_bumps = bumps(args.config, width, height, args.bump_pitch, args.bump_offset)
    origins = ", ".join(f"``{name}`` ({um(x)}, {um(y)})" for name, x, y in plan["partitions"])
    sram_origins = ", ".join(f"``{name}`` ({um(x)}, {um(y)})" for name, x, y in plan["srams"])
    channels = sorted({f"{gap:.2f}" for gap in plan["channels"]})

    # power and supply
    power = top.figure("power_mw")
    partition_power = partition.figure("power_mw")
    supply = SUPPLY_LINE.search(read_text(top.folder / "ir" / "VDD.log"))
    if not supply:
        raise Stop(f"{top.folder / 'ir' / 'VDD.log'} has no 'Supply voltage' line")
    supply = float(supply.group(1))
    current = power / supply
    drops = {}
    for level, run in (("top", top), ("partition", partition)):
        drops[level] = {rail: run.item("ir", f"drop/{rail}", DROP_TEXT) for rail in RAILS}
    both = {rail: args.ir_scale * (drops["top"][rail][0] + drops["partition"][rail][0]) for rail in RAILS}

    # clocks
    arrivals, skews, counts, bounds = {}, {}, {}, {}
    for clock in CLOCKS:
        arrivals[clock] = [1000.0 * top.figure(f"clock_arrival_{clock}_func_{corner}_ns") for corner in CORNERS]
        found = [top.item("clocks", f"port_skew/func/{corner}/{clock}", SKEW_TEXT) for corner in CORNERS]
        skews[clock] = [1000.0 * skew for skew, _, _ in found]
        bounds[clock] = single([f"{bound:g}" for _, bound, _ in found], f"{clock} port skew bounds")
        counts[clock] = single([f"{count:.0f}" for _, _, count in found], f"{clock} port register counts")
    clk_bound = 1000.0 * float(bounds["clk"])

    # slacks
    setup = min(top.figure(f"setup_slack_{mode}_SS_ns") for mode in MODES) * 1000.0
    hold = min(top.figure(f"hold_slack_{mode}_FF_ns") for mode in MODES) * 1000.0
    flat_setup, flat_hold = flat_slacks(args.flat_timing)
    from_input = [top.worst(corner, check, top_macro_mw, lambda path, inputs, srams: path[2] in inputs)
                  for corner, check in (("SS", "setup"), ("FF", "hold"))]
    to_output = [top.worst(corner, check, top_macro_mw, lambda path, inputs, srams: True)
                 for corner, check in (("SS", "output setup"), ("FF", "output hold"))]
    into, out_of, held = {}, {}, {}
    for level, run, masters in (("top", top, top_macro_mw), ("partition", partition, partition_macro_mw)):
        into[level] = run.worst("SS", "setup", masters, lambda path, inputs, srams: path[3].rpartition("/")[0] in srams)
        out_of[level] = run.worst("SS", "setup", masters, lambda path, inputs, srams: path[2].rpartition("/")[0] in srams)
        held[level] = run.worst("FF", "hold", masters, lambda path, inputs, srams:
                                path[2].rpartition("/")[0] in srams or path[3].rpartition("/")[0] in srams)

    # SRAM power
    top_sram, copies = top.sram_power(top_macro_mw, partition_master)
    partition_sram, _ = partition.sram_power(partition_macro_mw)
    slice_sram = top_sram + copies * partition_sram

    names = {"top": args.top_name, "partition": args.partition_name}
    both_runs = listed(args.top_name, args.partition_name)
    rows = [
        ("outline", f"{um(plan['width'])} x {um(plan['height'])} um", args.layout_name),
        ("margin left open by the abstract, north and east", f"{north:.2f} um and {east:.2f} um", args.layout_name),
        ("partition outline", f"{um(partition.figure('die_width_um'))} x {um(partition.figure('die_height_um'))} um",
         args.partition_name),
        (f"partition origins, {plan['partition_orient']}", f"{origins} um", args.layout_name),
        (f"history SRAM origins, {plan['sram_orient']}, each {plan['sram_size']} um", f"{sram_origins} um",
         args.layout_name),
        ("south band height, centre column width, channels",
         f"{plan['band']:.2f} um, {plan['column']:.2f} um, {' and '.join(channels)} um", args.layout_name),
    ]
    rows += [(f"{edge} pins", pin_row(edge, pins), args.layout_name) for edge, pins in plan["pins"].items() if pins]
    rows += [
        ("bumps over the outline", bump_text, listed(args.layout_name, f"``{args.config}``")),
        ("power on the power-virus stream, TT", f"{power:.1f} mW, of which {partition_power:.2f} mW in each partition", both_runs),
        (f"supply current per rail, stream and {args.ir_scale:g} times",
         f"{current:.1f} mA and {args.ir_scale * current:.1f} mA", f"derived ({power:.1f} mW at {supply:g} V)"),
        (f"mean current per VDD bump, stream and {args.ir_scale:g} times",
         f"{current / vdd_bumps:.1f} mA and {args.ir_scale * current / vdd_bumps:.1f} mA",
         f"derived ({vdd_bumps} VDD bumps)"),
    ]
    for level, share in (("top", top_share), ("partition", partition_share)):
        rows.append((f"IR drop of the {level} (share {share:g}%)",
                     ", ".join(f"{rail} {pct:.2f}% ({mv:.2f} mV)" for rail, (pct, mv) in drops[level].items()),
                     names[level]))
    rows += [
        (f"both levels at {args.ir_scale:g} times (limit {args.ir_max:g}%)",
         ", ".join(f"{rail} {both[rail]:.2f}%" for rail in RAILS) + ", leaving " +
         " and ".join(f"{args.ir_max - both[rail]:.2f}" for rail in RAILS) + " points", args.check_name),
    ]
    for clock in CLOCKS:
        rows.append((f"mean ``{clock}`` arrival at the {counts[clock]} port registers, {', '.join(CORNERS)}",
                     ", ".join(f"{arrival:.1f}" for arrival in arrivals[clock]) + " ps", args.top_name))
    rows += [
        (f"largest ``clk`` port register distance from the mean, {', '.join(CORNERS)} (bound {clk_bound:.1f} ps)",
         ", ".join(f"{skew:.1f}" for skew in skews["clk"]) + " ps", listed(args.top_name, args.check_name)),
        (f"largest ``pclk`` port register distance from the mean (bound {bounds['pclk']} ns)",
         f"{max(skews['pclk']):.1f} ps", args.top_name),
        ("setup slack at SS, hold slack at FF",
         f"{setup:.1f} ps and {hold:.1f} ps (flat {flat_setup:.1f} ps and {flat_hold:.1f} ps)",
         listed(args.top_name, args.flat_name)),
        ("worst slack from an input port, setup at SS, hold at FF", two_ports(*from_input), args.top_name),
        ("worst slack to an output port, setup at SS, hold at FF",
         two_ports(*[(check, slack, end) for check, slack, _, end in to_output]), args.top_name),
        ("estimate: worst setup slack into an SRAM at SS",
         f"{into['top'][1]:.0f} ps top ({sram_pin(into['top'][3])}), "
         f"{into['partition'][1]:.0f} ps partition ({sram_pin(into['partition'][3])})", both_runs),
        ("estimate: worst setup slack out of an SRAM at SS",
         f"{out_of['top'][1]:.0f} ps top, {out_of['partition'][1]:.0f} ps partition", both_runs),
        ("estimate: worst hold slack at an SRAM pin at FF",
         f"{held['top'][1]:.1f} ps top, {held['partition'][1]:.1f} ps partition", both_runs),
        ("estimate: SRAM power",
         f"{partition_sram:.2f} mW of each partition's {partition_power:.2f} mW, "
         f"{slice_sram:.1f} mW of the slice's {power:.1f} mW", listed(args.partition_name, args.top_name, "derived")),
    ]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/rxfe/results/asap7/rxfe/base/6_final.odb",
                        help="the top's routed database, the one its sign-off run read, or that run's layout/final.odb")
    parser.add_argument("--lef", default="build/handoff/rxfe/rxfe.lef")
    parser.add_argument("--top-run", default="build/signoff/rxfe_full")
    parser.add_argument("--partition-run", default="build/signoff/rxfe_trib")
    parser.add_argument("--flat-timing", default="build/flat_timing", help="folder of MODE_CORNER/sta.log")
    parser.add_argument("--config", default="signoff/rxfe.toml", help="the top's sign-off configuration")
    parser.add_argument("--top-limits", default="signoff/rxfe.limits.toml")
    parser.add_argument("--partition-limits", default="signoff/rxfe_trib.limits.toml")
    parser.add_argument("--top-name", default="top sign-off")
    parser.add_argument("--partition-name", default="partition sign-off")
    parser.add_argument("--layout-name", default="layout")
    parser.add_argument("--flat-name", default="flat-timing")
    parser.add_argument("--check-name", default="check-targets")
    parser.add_argument("--bump-pitch", type=float, default=50.0, help="um")
    parser.add_argument("--bump-offset", type=float, default=25.0, help="um from the die origin")
    parser.add_argument("--ir-scale", type=float, default=1.25)
    parser.add_argument("--ir-max", type=float, default=3.0, help="percent of the supply, both levels")
    parser.add_argument("--commit", help="default: git rev-parse --short HEAD")
    parser.add_argument("--out", default="doc/integration_figures.rst")
    args = parser.parse_args()

    try:
        commit = args.commit or subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                               text=True, check=True).stdout.strip()
        rows = figures(args)
    except subprocess.CalledProcessError as error:
        sys.exit(f"integration_figures: no commit from git ({error.stderr.strip()}); give --commit")
    except Stop as error:
        sys.exit(f"integration_figures: {error}")
    except (KeyError, ValueError, TypeError, IndexError, OSError) as error:
        sys.exit(f"integration_figures: {type(error).__name__}: {error}")

    sources = [args.odb, args.lef, args.top_run, args.partition_run, args.flat_timing, args.config,
               args.top_limits, args.partition_limits]
    lines = [f".. Generated by scripts/integration_figures.py at {commit} from {', '.join(sources)}.", "",
             ".. csv-table::", '   :header: "figure", "value", "run"', "   :widths: 30, 45, 25", ""]
    for row in rows:
        lines.append("   " + ", ".join('"' + text.replace('"', '""') + '"' for text in row))
    out = Path(args.out)
    scratch = out.with_name(out.name + ".part")
    scratch.write_text("\n".join(lines) + "\n")
    scratch.replace(out)
    print(f"integration_figures: {len(rows)} figures in {out}")


if __name__ == "__main__":
    main()
