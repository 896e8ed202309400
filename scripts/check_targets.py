#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

import numpy as np
import odb

ROOT = Path(__file__).resolve().parent.parent

PERIOD_PS = 941.176
TRIB_RESULTS = "build/rxfe_trib/results/asap7/rxfe_trib/base"
TOP_RESULTS = "build/rxfe/results/asap7/rxfe/base"
CTS_LINE = re.compile(r"cts: registers at ([-0-9.]+) ps, partition pins at ([-0-9.]+) ps "
                      r"and their registers at ([-0-9.]+) ps")
DROP_TEXT = re.compile(r"\s*([0-9.]+) %")

failed = False


class Unreadable(Exception):
    pass


def verdict(passed, text):
    global failed
    failed |= not passed
    print(f"{'PASS' if passed else 'FAIL'} {text}")


def unreadable(what, error):
    verdict(False, f"{what}: cannot read {error}")


# INPUTS
def load_block(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path} (missing)")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Unreadable(f"{path} (no block)")
    return db.getChip().getBlock()


def floorplan_path(given, results):
    if given:
        return given
    for name in ("2_floorplan.odb", "2_1_floorplan.odb"):
        if Path(results, name).is_file():
            return str(Path(results, name))
    return str(Path(results, "2_floorplan.odb"))


def load_report(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path} (missing)")
    try:
        return json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} ({error})")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{name} in {path} (no such figure)")
    return float(value)


# CELLS
def is_standard_cell(master):
    if not master.isCore() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        return False
    return not re.match(r"(TAPCELL|FILLER|DECAP)", master.getName())


def area_um2(block, box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / block.getDbUnitsPerMicron() ** 2


def slvt_count(block):
    cells = slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_standard_cell(master):
            cells += 1
            slvt += master.getName().endswith("_SL")
    if cells == 0:
        raise Unreadable(f"{block.getName()} (no standard cells)")
    return slvt, cells


def partitions(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    if len(found) != 4:
        raise Unreadable(f"{block.getName()} ({len(found)} instances of {master_name}, 4 expected)")
    return sorted(found, key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)))


def channels(block, boxes):
    core = block.getCoreArea()
    return [(left.xMax(), min(left.yMin(), right.yMin()), right.xMin(), core.yMax())
            for left, right in ((boxes[0], boxes[1]), (boxes[2], boxes[3]))]


# CHECKS
def check_slvt(args):
    counts = {}
    for level, path in (("rxfe_trib", args.partition_final), ("rxfe", args.top_final)):
        try:
            block = load_block(path)
            counts[level] = slvt_count(block)
            if level == "rxfe":
                counts["copies"] = len(partitions(block, args.partition_master))
        except Unreadable as error:
            unreadable(f"SLVT share {level}", error)
            continue
        slvt, cells = counts[level]
        share = 100.0 * slvt / cells
        verdict(share <= args.slvt_max, f"SLVT share {level} {share:.2f}% ({slvt} of {cells} cells, at most {args.slvt_max:g}%)")

    if len(counts) < 3:
        unreadable("SLVT share all levels", "both final databases")
        return
    slvt = counts["rxfe"][0] + counts["copies"] * counts["rxfe_trib"][0]
    cells = counts["rxfe"][1] + counts["copies"] * counts["rxfe_trib"][1]
    share = 100.0 * slvt / cells
    verdict(share <= args.slvt_max,
            f"SLVT share all levels {share:.2f}% ({slvt} of {cells} cells, top and {counts['copies']} partitions, at most {args.slvt_max:g}%)")


def check_utilization(args):
    target, tolerance = args.partition_utilization, args.utilization_tolerance
    path = floorplan_path(args.partition_floorplan, TRIB_RESULTS)
    try:
        block = load_block(path)
        cells = sum(area_um2(block, inst.getBBox()) for inst in block.getInsts() if is_standard_cell(inst.getMaster()))
        macros = sum(area_um2(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock())
        core = area_um2(block, block.getCoreArea())
        utilization = 100.0 * (cells + macros) / core
        verdict(abs(utilization - target) <= tolerance,
                f"utilization rxfe_trib {utilization:.2f}% (cells {cells:.0f} + macros {macros:.0f} over core {core:.0f} um2, "
                f"{target:g} +/- {tolerance:g}%) in {Path(path).name}")
    except Unreadable as error:
        unreadable("utilization rxfe_trib", error)

    target = args.top_utilization
    path = floorplan_path(args.top_floorplan, TOP_RESULTS)
    try:
        block = load_block(path)
        boxes = [inst.getBBox() for inst in partitions(block, args.partition_master)]
        cells = sum(area_um2(block, inst.getBBox()) for inst in block.getInsts() if is_standard_cell(inst.getMaster()))
        macros = sum(area_um2(block, inst.getBBox()) for inst in block.getInsts()
                     if inst.getMaster().isBlock() and inst.getMaster().getName() != args.partition_master)
        footprints = sum(area_um2(block, box) for box in boxes)
        scale = block.getDbUnitsPerMicron() ** 2
        gaps = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in channels(block, boxes)) / scale
        placeable = area_um2(block, block.getCoreArea()) - footprints - gaps
        utilization = 100.0 * (cells + macros) / placeable
        verdict(abs(utilization - target) <= tolerance,
                f"utilization rxfe {utilization:.2f}% (cells {cells:.0f} + macros {macros:.0f} over {placeable:.0f} um2 "
                f"outside the partitions and channels, {target:g} +/- {tolerance:g}%) in {Path(path).name}")
    except Unreadable as error:
        unreadable("utilization rxfe", error)


def check_channels(args):
    path = floorplan_path(args.top_floorplan, TOP_RESULTS)
    try:
        block = load_block(path)
        instances = partitions(block, args.partition_master)
    except Unreadable as error:
        unreadable("channels rxfe", error)
        return
    dbu = block.getDbUnitsPerMicron()
    gaps = channels(block, [inst.getBBox() for inst in instances])
    for (x0, _, x1, _), (left, right) in zip(gaps, ((0, 1), (2, 3))):
        width = (x1 - x0) / dbu
        verdict(width <= args.channel_max,
                f"channel between partitions {left} and {right} {width:.3f} um "
                f"({instances[left].getName()} to {instances[right].getName()}, at most {args.channel_max:g} um)")


def check_skew(args):
    for level, path in (("rxfe_trib", args.partition_report), ("rxfe", args.top_report)):
        try:
            report = load_report(path)
            port = 1000.0 * figure(report, "port_skew_ns", path)
            tree = 1000.0 * figure(report, "clock_skew_ns", path)
        except Unreadable as error:
            unreadable(f"port register skew {level}", error)
            continue
        verdict(port <= args.skew_max,
                f"port register skew {level} {port:.1f} ps (at most {args.skew_max:.1f} ps), whole tree {tree:.1f} ps")

    # The top's sign-off times the partitions by their Liberty, so only the clock tree step
    # reports the band registers against the partitions' own registers.
    path = Path(args.cts_log)
    if not path.is_file():
        unreadable("boundary clock arrival", f"{path} (missing)")
        return
    lines = [match for match in map(CTS_LINE.search, path.read_text().splitlines()) if match]
    if not lines:
        unreadable("boundary clock arrival", f"{path} (no 'cts: registers at' line)")
        return
    band, _, internal = (float(value) for value in lines[-1].groups())
    difference = band - internal
    verdict(abs(difference) <= args.skew_max,
            f"boundary clock arrival band {band:.1f} ps, partition registers {internal:.1f} ps, "
            f"difference {difference:+.1f} ps (within {args.skew_max:.1f} ps) in {path.name}")


def rail_drops(path):
    report = load_report(path)
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Unreadable(f"{item['name']} in {path} (unparsed '{item.get('text')}')")
        drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise Unreadable(f"ir drop/NET items in {path} (none)")
    return drops


# The drops count only where each run's power covers the power-virus stream of its configuration.
WINDOW_CONFIGS = {"rxfe": "signoff/rxfe_setup.toml", "rxfe_trib": "signoff/rxfe_trib.toml"}


def check_power_window(level, path):
    config = ROOT / WINDOW_CONFIGS[level]
    try:
        power = tomllib.loads(config.read_text()).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{config} ({error})")
    if not isinstance(power.get("from_ns"), float) or not isinstance(power.get("to_ns"), float):
        raise Unreadable(f"{config} (no [power] from_ns and to_ns)")
    window = power["to_ns"] - power["from_ns"]
    covered = figure(load_report(path), "workload_ns", path)
    verdict(abs(covered - window) <= 1.0,
            f"power window {level}: {covered:.1f} ns of activity, the stream {window:.1f} ns "
            f"({power['from_ns']} to {power['to_ns']} ns in {WINDOW_CONFIGS[level]})")


def check_ir(args):
    levels = {}
    for level, path in (("rxfe", args.top_report), ("rxfe_trib", args.partition_report)):
        try:
            check_power_window(level, path)
            levels[level] = rail_drops(path)
        except Unreadable as error:
            unreadable(f"IR drop {level}", error)
    if len(levels) < 2:
        unreadable("IR drop of both levels", "both sign-off reports")
        return

    for rail in sorted(set(levels["rxfe"]) | set(levels["rxfe_trib"])):
        if rail not in levels["rxfe"] or rail not in levels["rxfe_trib"]:
            unreadable(f"IR drop {rail}", "the rail at both levels")
            continue
        top, partition = levels["rxfe"][rail], levels["rxfe_trib"][rail]
        scaled = args.ir_scale * (top + partition)
        verdict(scaled <= args.ir_max,
                f"IR drop {rail} {scaled:.3f}% ({args.ir_scale:g} x (top {top:.3f}% + partition {partition:.3f}%), at most {args.ir_max:g}%)")


# SLICE LOGIC POWER
# A sign-off goal sees one run's figures, so the slice's logic power (the top's own cells plus
# four partitions' own cells, SRAMs left out as sign-off counts them) is judged here from both
# runs (doc/power.rst). A miss passes only where signoff/pending lists it under the row
# goal:slice_logic_power_mw and the row states the figure of this run within 1%, as the
# levels' own goals stand in that list once missed after three attempts.
LISTED_FIGURE = re.compile(r"([0-9]+\.[0-9]+) mW")


def listed_slice_miss(pending, slice_mw):
    """The row that lists this miss, or None; raises Unreadable when the list cannot be read."""
    if not Path(pending).is_file():
        raise Unreadable(f"{pending} (missing)")
    for line in Path(pending).read_text().splitlines():
        fields = line.split(None, 1)
        if not fields or fields[0] != "goal:slice_logic_power_mw":
            continue
        if len(fields) < 2:
            raise Unreadable(f"{pending} (the row goal:slice_logic_power_mw gives no reason)")
        match = LISTED_FIGURE.search(fields[1])
        if not match:
            raise Unreadable(f"{pending} (the row goal:slice_logic_power_mw states no figure in mW)")
        stated = float(match.group(1))
        if abs(stated - slice_mw) > 0.01 * slice_mw:
            return None
        return fields[1]
    return None


def check_slice_power(args):
    reports = {}
    for level, path in (("rxfe", args.top_report), ("rxfe_trib", args.partition_report)):
        try:
            report = load_report(path)
            reports[level] = figure(report, "power_mw", path) - figure(report, "macro_power_mw", path)
        except Unreadable as error:
            unreadable(f"logic power {level}", error)
    if len(reports) < 2:
        return
    slice_mw = reports["rxfe"] + args.partitions * reports["rxfe_trib"]
    text = (f"slice logic power {slice_mw:.3f} mW (top {reports['rxfe']:.3f} + {args.partitions} x partition "
            f"{reports['rxfe_trib']:.3f}, at most {args.slice_logic_max_mw:g} mW)")
    if slice_mw <= args.slice_logic_max_mw:
        verdict(True, text)
        return
    try:
        listed = listed_slice_miss(args.pending, slice_mw)
    except Unreadable as error:
        unreadable("signoff/pending", error)
        return
    if listed is None:
        verdict(False, text + "; not listed in signoff/pending with this figure")
    else:
        # A listed miss lets the run go on, but is never printed as a pass.
        print(f"MISS {text}; listed in signoff/pending: {listed}")


# SPARE CELLS
# The spare area is given as a share of the cells that the SLVT share counts (is_standard_cell,
# which leaves out taps, fill and decap). The clusters' tie cells count as spares.
SPARE_NAME = re.compile(r"spare(\d+)_(\w+)")
SPARE_KINDS = "INVx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 OA21x2 AO22x1 XOR2x1 DFFHQNx1 TIEHIx1"
SPARE_TIE = "TIELOx1_ASAP7_75t_L"


def spare_set(path):
    """The block and its clusters, each a dict of kind ('tielo' for the tie cell) to instance."""
    block = load_block(path)
    clusters = {}
    for inst in block.getInsts():
        match = SPARE_NAME.fullmatch(inst.getName())
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    if not clusters:
        raise Unreadable(f"spare cells in {path} (none)")
    return block, clusters


def spare_master(kind, args):
    return SPARE_TIE if kind == "tielo" else kind + args.spare_suffix


def cell_area(block, insts):
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    return area / block.getDbUnitsPerMicron() ** 2


def site_centres(block):
    xs, ys = [], []
    for row in block.getRows():
        site = row.getSite()
        x, y = row.getOrigin()
        count = row.getSiteCount()
        xs.append(x + site.getWidth() / 2 + row.getSpacing() * np.arange(count))
        ys.append(np.full(count, y + site.getHeight() / 2))
    if not xs:
        raise Unreadable(f"{block.getName()} (no rows)")
    return np.concatenate(xs), np.concatenate(ys)


def nearest_spare(xs, ys, insts):
    """Manhattan distance in DBU from every site centre to the nearest of the cells' centres."""
    nearest = np.full(len(xs), np.inf)
    for inst in insts:
        box = inst.getBBox()
        distance = np.abs(xs - (box.xMin() + box.xMax()) / 2) + np.abs(ys - (box.yMin() + box.yMax()) / 2)
        np.minimum(nearest, distance, out=nearest)
    return nearest


def fault_verdict(faults, text, fault_text):
    if faults:
        verdict(False, f"{text}: {len(faults)} {fault_text}, for example {faults[0]}")
    else:
        verdict(True, text)


def check_spare_cells(args):
    counts = {}
    for level, path in (("rxfe_trib", args.partition_final), ("rxfe", args.top_final)):
        try:
            block, clusters = spare_set(path)
            slvt, cells = slvt_count(block)
            if level == "rxfe":
                counts["copies"] = len(partitions(block, args.partition_master))
        except Unreadable as error:
            unreadable(f"spare cells {level}", error)
            continue

        # Kinds and masters
        spares = [inst for cluster in clusters.values() for inst in cluster.values()]
        kinds = {kind: 0 for kind in ["tielo"] + args.spare_kinds}
        strays = []
        for inst in spares:
            kind = SPARE_NAME.fullmatch(inst.getName()).group(2)
            if kind not in kinds or inst.getMaster().getName() != spare_master(kind, args):
                strays.append(f"{inst.getName()} ({inst.getMaster().getName()})")
            else:
                kinds[kind] += 1
        missing = [kind for kind, count in kinds.items() if count == 0]
        fault_verdict(strays, f"spare masters {level} {len(spares)} cells named after their master",
                      "cells of another kind or master")

        # Area
        standard = [inst for inst in block.getInsts() if is_standard_cell(inst.getMaster())]
        area = cell_area(block, spares)
        standard_area = cell_area(block, standard)
        sizes = sorted(set(kinds.values()))
        each = f"{sizes[0]} of each kind" if len(sizes) == 1 else f"{sizes[0]} to {sizes[-1]} of a kind"
        text = (f"spare cells {level} {len(spares)} in {len(clusters)} clusters ({len(args.spare_kinds)} kinds and "
                f"the tie cell, {each}), {area:.2f} um2 or {100.0 * area / standard_area:.2f}% of "
                f"{standard_area:.0f} um2 of standard cells")
        verdict(not missing, text + (f"; no {', '.join(missing)}" if missing else ""))

        # SLVT share
        slvt_spares = sum(inst.getMaster().getName().endswith("_SL") for inst in spares)
        counts[level] = (slvt, cells, slvt - slvt_spares, cells - len(spares))
        without = 100.0 * (slvt - slvt_spares) / (cells - len(spares))
        verdict(without <= args.slvt_max,
                f"SLVT share {level} without spares {without:.2f}% ({slvt - slvt_spares} of {cells - len(spares)} cells), "
                f"with spares {100.0 * slvt / cells:.2f}% ({slvt} of {cells}, at most {args.slvt_max:g}%)")

    if len(counts) < 3:
        unreadable("SLVT share all levels without spares", "both final databases")
        return
    figures = [counts["rxfe"][item] + counts["copies"] * counts["rxfe_trib"][item] for item in range(4)]
    without = 100.0 * figures[2] / figures[3]
    verdict(without <= args.slvt_max,
            f"SLVT share all levels without spares {without:.2f}% ({figures[2]} of {figures[3]} cells), "
            f"with spares {100.0 * figures[0] / figures[1]:.2f}% ({figures[0]} of {figures[1]}, "
            f"top and {counts['copies']} partitions, at most {args.slvt_max:g}%)")


def check_spare_reach(args):
    for level, path in (("rxfe_trib", args.partition_final), ("rxfe", args.top_final)):
        try:
            block, clusters = spare_set(path)
            xs, ys = site_centres(block)
        except Unreadable as error:
            unreadable(f"spare reach {level}", error)
            continue
        dbu = block.getDbUnitsPerMicron()

        # Every site of every row is sampled, and rows are absent under macros and partitions.
        worst = (-1.0, None, None)
        for kind in args.spare_kinds:
            insts = [cluster[kind] for cluster in clusters.values() if kind in cluster and cluster[kind].isPlaced()]
            if not insts:
                verdict(False, f"spare reach {level} {kind}: no placed instance")
                worst = (np.inf, kind, None)
                continue
            nearest = nearest_spare(xs, ys, insts)
            site = int(nearest.argmax())
            reach = nearest[site] / dbu
            verdict(reach <= args.spare_reach,
                    f"spare reach {level} {kind} {reach:.2f} um ({len(insts)} cells, {cell_area(block, insts):.2f} um2, "
                    f"at most {args.spare_reach:g} um)")
            if reach > worst[0]:
                worst = (reach, kind, (xs[site] / dbu, ys[site] / dbu))

        reach, kind, site = worst
        where = f"{kind} from the site at ({site[0]:.3f}, {site[1]:.3f})" if site else f"no {kind}"
        verdict(reach <= args.spare_reach,
                f"spare reach {level} worst {reach:.2f} um ({where}, every one of {len(xs)} sites in "
                f"{len(block.getRows())} rows, at most {args.spare_reach:g} um)")


def check_spare_wiring(args):
    for level, path in (("rxfe_trib", args.partition_final), ("rxfe", args.top_final)):
        try:
            block, clusters = spare_set(path)
        except Unreadable as error:
            unreadable(f"spare wiring {level}", error)
            continue
        touchable, inputs, ties, loads, chained = [], [], [], [], []
        gates = pins = outputs = flops = 0
        for number, cluster in sorted(clusters.items()):
            tie_name = f"spare{number}_tie"
            tie = block.findNet(tie_name)
            if tie is None:
                ties.append(f"{tie_name} (missing)")
            else:
                if not tie.isDoNotTouch():
                    touchable.append(tie_name)
                drivers = [term.getInst().getName() for term in tie.getITerms() if term.isOutputSignal()]
                drivers += [term.getName() for term in tie.getBTerms() if term.getIoType() != "OUTPUT"]
                if drivers != [f"spare{number}_tielo"]:
                    ties.append(f"{tie_name} (driven by {' '.join(drivers) or 'nothing'})")

            for kind, inst in cluster.items():
                name = inst.getName()
                master = inst.getMaster()
                flop = master.isSequential()
                if flop:
                    flops += 1
                    if master.findMTerm("SI") or master.findMTerm("SE"):
                        chained.append(f"{name} ({master.getName()})")
                if not inst.isDoNotTouch():
                    touchable.append(name)
                elif kind != "tielo":
                    gates += 1

                for iterm in inst.getITerms():
                    pin = iterm.getMTerm().getName()
                    net = iterm.getNet()
                    net_name = net.getName() if net else "open"
                    if kind == "tielo":
                        continue
                    if iterm.isOutputSignal():
                        outputs += 1
                        if net and (len(net.getITerms()) > 1 or net.getBTerms()):
                            loads.append(f"{name}/{pin} ({net_name})")
                    elif iterm.isInputSignal():
                        pins += 1
                        if net_name != tie_name:
                            inputs.append(f"{name}/{pin} ({net_name})")
                            if flop:
                                chained.append(f"{name}/{pin} ({net_name})")

        fault_verdict(touchable, f"spare dont_touch {level} on {gates} gates and flops, {len(clusters)} tie cells and their tie nets",
                      "without dont_touch")
        fault_verdict(inputs, f"spare inputs {level} {pins}, flop clocks included, on their cluster's tie net", "elsewhere")
        fault_verdict(ties, f"spare tie nets {level} {len(clusters)}, each driven by its own TIELO alone", "otherwise")
        fault_verdict(loads, f"spare outputs {level} {outputs} without load", "with a load")

        fault_verdict(chained, f"spare flops off the scan chains {level} {flops}, D and CLK on the tie net, no scan pins",
                      "on a chain or with D elsewhere")


# MAIN
CHECKS = {
    "slvt": check_slvt,
    "utilization": check_utilization,
    "channels": check_channels,
    "skew": check_skew,
    "ir": check_ir,
    "slice_power": check_slice_power,
    "spare_cells": check_spare_cells,
    "spare_reach": check_spare_reach,
    "spare_wiring": check_spare_wiring,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-final", default=f"{TRIB_RESULTS}/6_final.odb")
    parser.add_argument("--top-final", default=f"{TOP_RESULTS}/6_final.odb")
    parser.add_argument("--partition-floorplan", help="default: 2_floorplan.odb, else 2_1_floorplan.odb")
    parser.add_argument("--top-floorplan", help="default: 2_floorplan.odb, else 2_1_floorplan.odb")
    parser.add_argument("--partition-report", default="build/signoff/rxfe_trib/report.json")
    parser.add_argument("--top-report", default="build/signoff/rxfe_full/report.json")
    parser.add_argument("--cts-log", default="build/rxfe/logs/asap7/rxfe/base/4_1_cts.log")
    parser.add_argument("--partition-master", default="rxfe_trib")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="percent of the cells")
    parser.add_argument("--partition-utilization", type=float, default=52.0)
    parser.add_argument("--top-utilization", type=float, default=54.0)
    parser.add_argument("--utilization-tolerance", type=float, default=1.0)
    parser.add_argument("--channel-max", type=float, default=10.0, help="um")
    parser.add_argument("--skew-max", type=float, default=0.05 * PERIOD_PS, help="ps")
    parser.add_argument("--ir-scale", type=float, default=1.25)
    parser.add_argument("--ir-max", type=float, default=3.0, help="percent of the supply")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--slice-logic-max-mw", type=float, default=84.66,
                        help="release 1.1's 94.07 mW less 10%% (doc/power.rst)")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--spare-kinds", nargs="+", default=SPARE_KINDS.split(), help="masters without the suffix")
    parser.add_argument("--spare-suffix", default="_ASAP7_75t_L")
    parser.add_argument("--spare-reach", type=float, default=24.0,
                        help="um, Manhattan, from a site centre to the nearest spare of each kind")
    parser.add_argument("--checks", nargs="+", choices=list(CHECKS), default=list(CHECKS), metavar="CHECK",
                        help=f"default: all of {' '.join(CHECKS)}")
    args = parser.parse_args()

    for name in args.checks:
        check = CHECKS[name]
        try:
            check(args)
        except Exception as error:
            verdict(False, f"{check.__name__} stopped: {type(error).__name__}: {error}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
