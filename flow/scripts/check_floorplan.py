#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

import odb

TARGETS = {
    "rxfe_trib": {
        "outline": ("FLOORPLAN_CORE_SIZE", "core"),
        "margin_um": 1.08,
        "width_to_height": None,
        "utilization_setting": "FLOORPLAN_UTILIZATION",
        "utilization_pct": 52.0,
        "routing_layers": ("M2", "M6"),
        "top_layer": "M6",
        "pin_layer": "M5",
        "pin_edge": "south",
        "pin_order": ["in_data", "in_valid", "in_block_start", "rst_n",
                      "reg_valid", "reg_sel", "reg_write", "reg_addr", "reg_wdata", "reg_wstrb", "reg_last",
                      "out_data", "out_valid", "out_block_start", "reg_ready", "reg_rdata", "reg_error",
                      "scan_en", "test_mode", "scan_in", "scan_out"],
        "clock": "clk",
        # master, edge of the core it is flush with, orientation
        "macros": [("fakeram7_256x32", "north west", "MY"),
                   ("fakeram7_256x32", "north east", "R0"),
                   ("fakeram7_64x28", "north", "R0")],
        "halo_um": 2.0,
        "scan_chains": 2,
        "scan_exclude": [],
    },
    "rxfe": {
        "outline": ("RXFE_DIE_SIZE", "die"),
        "margin_um": 1.08,
        "width_to_height": (1.6, 0.01),
        # Placeable area is the core less the partitions and the plain channels between them.
        "utilization_pct": 54.0,
        "routing_layers": ("M2", "M7"),
        "partition_master": "rxfe_trib",
        "partitions": ["u_trib0", "u_trib1", "u_trib2", "u_trib3"],
        "channels": [(0, 1), (2, 3)],  # lanes either side
        "channel_max_um": 10.0,
        "column_master": "fakeram_256x64",
        "column_count": 2,
        "column_between": (1, 2),
        "pin_edges": {"south": ("M5", ["in_data", "out_data", "clk", "rst_n", "in_valid", "in_block_start",
                                       "out_valid"]),
                      "west": ("M4", ["p*", "scan_*", "test_mode"])},
        "scan_chains": 2,
        "scan_exclude": ["u_reset_sync/*", "u_apb/u_reset_sync/*"],
    },
}
FLUSH_UM = 0.05
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_\w+")
SPARE_FLOP = re.compile(r"spare\d+_DFF\w+")
PASS_THROUGH = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_\w+")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def ok(message):
    print(f"ok   {message}")


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def load(path):
    if not Path(path).is_file():
        print(f"FAIL {path} is missing")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def area(block, master):
    return master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2


# SETTINGS
def check_settings(config, targets):
    name = targets.get("utilization_setting")
    if name:
        setting = config.get(name)
        if setting is None or float(setting) != targets["utilization_pct"]:
            fail(f"{name} is {setting}, the floorplan target is {targets['utilization_pct']:g}")
        else:
            ok(f"{name} {setting}")
    layers = (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"))
    if layers != targets["routing_layers"]:
        fail(f"routing layers {layers[0]} to {layers[1]}, planned {targets['routing_layers'][0]} to {targets['routing_layers'][1]}")
    else:
        ok(f"routing layers {layers[0]} to {layers[1]} above the cells' M1")
    chains = config.get("SCAN_CHAINS")
    if chains is None or int(chains) != targets["scan_chains"]:
        fail(f"SCAN_CHAINS is {chains}, planned {targets['scan_chains']}")
    else:
        ok(f"SCAN_CHAINS {chains}")
    for axis in "XY" if "halo_um" in targets else "":
        halo = config.get(f"MACRO_ROWS_HALO_{axis}")
        if halo is None or float(halo) < targets["halo_um"]:
            fail(f"MACRO_ROWS_HALO_{axis} is {halo}, planned {targets['halo_um']:g} um")


# OUTLINE
def check_outline(block, config, targets):
    dbu = block.getDbUnitsPerMicron()
    name, kind = targets["outline"]
    setting = config.get(name)
    try:
        width, height = (float(value) for value in setting.split())
    except (AttributeError, ValueError):
        fail(f"{name} is {setting}, not a width and a height")
        return
    margin = targets["margin_um"]
    held = f"{name} {setting}"
    if kind == "core":
        width, height = width + 2 * margin, height + 2 * margin
        held += f" plus {margin:g} um on each side"
    edge = round(margin * dbu)
    die = (0, 0, round(width * dbu), round(height * dbu))
    core = (edge, edge, die[2] - edge, die[3] - edge)

    def corners(box):
        return f"{(box[2] - box[0]) / dbu:.3f} x {(box[3] - box[1]) / dbu:.3f} um at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f})"

    die_box, core_box = block.getDieArea(), block.getCoreArea()
    got_die = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())
    got_core = (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax())
    held_ok = False
    if got_die != die:
        fail(f"die {corners(got_die)}, {held} gives {corners(die)}")
    elif got_core != core:
        fail(f"core {corners(got_core)}, the die less {margin:g} um is {corners(core)}")
    else:
        held_ok = True
        ok(f"die {width:.3f} x {height:.3f} um at the origin from {held}")

    # Without a ratio target the die setting alone holds the shape.
    ratio = die_box.dx() / die_box.dy()
    if targets["width_to_height"] is None:
        if held_ok:
            ok(f"width to height {ratio:.3f}, held to {name} {setting} through the die")
        return
    target, tolerance = targets["width_to_height"]
    if abs(ratio / target - 1.0) > tolerance:
        fail(f"width to height {ratio:.3f}, target {target:g} within {100 * tolerance:g}%")
    else:
        ok(f"width to height {ratio:.3f}, target {target:g} within {100 * tolerance:g}%")


# UTILIZATION
def footprints(block, targets):
    master = targets.get("partition_master")
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                  key=lambda inst: inst.getBBox().xMin())


def channels(block, targets):
    # ORFS create_blockage makes placement blockages. The channels are those that lie
    # between two partitions along x, so a blockage over the west strip stays placeable.
    found = []
    parts = footprints(block, targets)
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        for west, east in zip(parts, parts[1:]):
            if box.xMin() >= west.getBBox().xMax() and box.xMax() <= east.getBBox().xMin():
                found.append((west, east, box))
    return found


def check_utilization(block, targets):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    parts = footprints(block, targets)
    names = {inst.getName() for inst in parts}
    gaps = channels(block, targets)
    placeable = (core.dx() * core.dy() - sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in parts)
                 - sum(box.getDX() * box.getDY() for _, _, box in gaps)) / dbu ** 2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isEndCap() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        if inst.getName() in names:
            continue
        used += area(block, master)
    utilization = 100.0 * used / placeable
    basis = f"{used:.0f} of {placeable:.0f} um2"
    if parts:
        basis += f", core less {len(parts)} partitions and {len(gaps)} channels"
    if abs(utilization - targets["utilization_pct"]) > 1.0:
        fail(f"utilization at the floorplan {utilization:.2f}% ({basis}), target {targets['utilization_pct']:g}% within a point")
    else:
        ok(f"utilization at the floorplan {utilization:.2f}% ({basis})")


def check_channels(block, targets):
    dbu = block.getDbUnitsPerMicron()
    lanes = targets["partitions"]
    planned = {(lanes[west], lanes[east]) for west, east in targets["channels"]}
    found = set()
    for west, east, box in channels(block, targets):
        pair = (west.getName(), east.getName())
        width = box.getDX() / dbu
        if pair not in planned:
            fail(f"blockage between {pair[0]} and {pair[1]}, where no channel is planned")
        elif width > targets["channel_max_um"]:
            fail(f"channel between {pair[0]} and {pair[1]} is {width:.3f} um wide, over {targets['channel_max_um']:g} um")
        else:
            ok(f"channel between {pair[0]} and {pair[1]}, {width:.3f} um wide")
        found.add(pair)
    for pair in sorted(planned - found):
        fail(f"no channel blockage between {pair[0]} and {pair[1]}")


# MACROS
def check_macros(block, targets):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    planned = list(targets["macros"])
    if len(macros) != len(planned):
        fail(f"{len(macros)} macros, planned {len(planned)}")
    for inst in sorted(macros, key=lambda inst: inst.getName()):
        box = inst.getBBox()
        name = f"{inst.getName()} ({inst.getMaster().getName()})"
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        if not inside:
            fail(f"{name} lies outside the core")
        gaps = {"north": (core.yMax() - box.yMax()) / dbu, "south": (box.yMin() - core.yMin()) / dbu,
                "west": (box.xMin() - core.xMin()) / dbu, "east": (core.xMax() - box.xMax()) / dbu}
        match = None
        for entry in planned:
            master, edges, orientation = entry
            if master == inst.getMaster().getName() and all(0 <= gaps[edge] <= FLUSH_UM for edge in edges.split()):
                match = entry
                break
        if match is None:
            fail(f"{name} is not flush where the plan puts a {inst.getMaster().getName()}")
            continue
        planned.remove(match)
        if inst.getOrient() != match[2]:
            fail(f"{name} is {inst.getOrient()}, planned {match[2]} at the {match[1]}")
        elif inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        else:
            ok(f"{name} at the {match[1]} of the core, {match[2]}")
        check_keepout(block, inst, targets["halo_um"])


def fixed(inst):
    return inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")


def check_partitions(block, targets):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    insts = {inst.getName(): inst for inst in block.getInsts()}
    lanes = [insts.get(name) for name in targets["partitions"]]
    names = f"{targets['partitions'][0]} to {targets['partitions'][-1]}"

    # Partitions
    if None in lanes or any(inst.getMaster().getName() != targets["partition_master"] for inst in lanes):
        fail(f"{names} are not all {targets['partition_master']} instances")
        return
    extra = [inst.getName() for inst in footprints(block, targets) if inst.getName() not in targets["partitions"]]
    if extra:
        fail(f"{targets['partition_master']} instances outside the plan: {' '.join(extra)}")
    boxes = [inst.getBBox() for inst in lanes]
    problems = [f"{inst.getName()} is {inst.getOrient()}" for inst in lanes if inst.getOrient() != "R0"]
    problems += [f"{inst.getName()} is {inst.getPlacementStatus()}" for inst in lanes if not fixed(inst)]
    problems += [f"{inst.getName()} is not flush with the north edge of the core" for inst, box in zip(lanes, boxes)
                 if not 0 <= (core.yMax() - box.yMax()) / dbu <= FLUSH_UM]
    if len({box.yMin() for box in boxes}) > 1:
        problems.append("the partitions are not in one row")
    problems += [f"{west.getName()} is not west of {east.getName()}" for west, east, one, two
                 in zip(lanes, lanes[1:], boxes, boxes[1:]) if one.xMax() > two.xMin()]
    problems += [f"{inst.getName()} lies outside the core" for inst, box in zip(lanes, boxes)
                 if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin()]
    if problems:
        fail(f"partitions: {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))
    else:
        ok(f"{names} R0 in one row at the north edge of the core, west to east")

    # Centre column
    west, east = (boxes[index] for index in targets["column_between"])
    column = [inst for inst in block.getInsts() if inst.getMaster().getName() == targets["column_master"]]
    if len(column) != targets["column_count"]:
        fail(f"{len(column)} {targets['column_master']} macros, planned {targets['column_count']}")
    for inst in sorted(column, key=lambda inst: inst.getName()):
        box = inst.getBBox()
        name = f"{inst.getName()} ({targets['column_master']})"
        if box.xMin() < west.xMax() or box.xMax() > east.xMin() or box.yMin() < west.yMin() or box.yMax() > core.yMax():
            fail(f"{name} is not in the centre column between {lanes[targets['column_between'][0]].getName()} "
                 f"and {lanes[targets['column_between'][1]].getName()}")
        elif inst.getOrient() != "R0" or not fixed(inst):
            fail(f"{name} is {inst.getOrient()} {inst.getPlacementStatus()}, planned R0 and fixed")
        else:
            ok(f"{name} R0 in the centre column")
    others = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()
              and inst.getMaster().getName() not in (targets["partition_master"], targets["column_master"])]
    if others:
        fail(f"macros outside the plan: {' '.join(others)}")


def check_overlaps(block):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    clashes = []
    for index, first in enumerate(macros):
        one = first.getBBox()
        for second in macros[index + 1:]:
            two = second.getBBox()
            if one.xMin() < two.xMax() and two.xMin() < one.xMax() and one.yMin() < two.yMax() and two.yMin() < one.yMax():
                clashes.append(f"{first.getName()} and {second.getName()}")
    if clashes:
        fail(f"macros overlap: {clashes[0]}" + (f" and {len(clashes) - 1} more" if len(clashes) > 1 else ""))
    else:
        ok(f"no two of the {len(macros)} macros overlap")


# SUPPLIES
def check_supplies(block):
    loose = []
    checked = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            checked += 1
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if loose:
        fail(f"{len(loose)} supply pins not on a {'/'.join(('POWER', 'GROUND'))} net of their kind, for example {loose[0]}")
    elif checked == 0:
        fail("no supply pin found on any instance")
    else:
        ok(f"all {checked} supply pins on a supply net of their kind")


def check_keepout(block, inst, halo_um):
    dbu = block.getDbUnitsPerMicron()
    halo = inst.getHalo()
    if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < int(halo_um * dbu) - 1:
        fail(f"{inst.getName()} has no halo of {halo_um:g} um")
        return
    box = inst.getBBox()
    reach = int(halo_um * dbu) - 1
    keepout = (box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach)
    rows = []
    for row in block.getRows():
        row_box = row.getBBox()
        if (row_box.xMin() < keepout[2] and row_box.xMax() > keepout[0]
                and row_box.yMin() < keepout[3] and row_box.yMax() > keepout[1]):
            rows.append(row.getName())
    if rows:
        fail(f"{inst.getName()}: {len(rows)} rows reach into its {halo_um:g} um keep-out")
        return
    ok(f"{inst.getName()} keep-out of {halo_um:g} um, no rows inside")


# PINS
def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def check_pins(block, targets):
    die = block.getDieArea()
    tech = block.getTech()
    layer = tech.findLayer(targets["pin_layer"])
    placed = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            fail(f"pin {bterm.getName()} is not placed")
            continue
        boxes = pins[0].getBoxes()
        box = boxes[0]
        if box.getTechLayer().getName() != layer.getName():
            fail(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}, planned {layer.getName()}")
        if box.yMin() != die.yMin():
            fail(f"pin {bterm.getName()} is not on the {targets['pin_edge']} edge")
            continue
        placed.append(((box.xMin() + box.xMax()) / 2, bterm.getName()))
    order = [name for _, name in sorted(placed)]

    expected = []
    names = {name for _, name in placed}
    for base in targets["pin_order"]:
        bits = sorted((bus_key(name)[1], name) for name in names if bus_key(name)[0] == base)
        if not bits:
            fail(f"port {base} of the pin order is missing")
        expected += [name for _, name in bits]
    clock = targets["clock"]
    expected = expected[:len(expected) // 2] + [clock] + expected[len(expected) // 2:]
    if order != expected:
        first = next(index for index, (got, want) in enumerate(zip(order + [""] * len(expected), expected))
                     if got != want)
        fail(f"pin order differs from the plan at position {first}: "
             f"{order[first] if first < len(order) else 'nothing'} where {expected[first]} belongs")
    else:
        ok(f"{len(order)} signal pins on the {targets['pin_edge']} edge in the planned order, {clock} at the middle")


def check_pin_edges(block, targets):
    die = block.getDieArea()
    placed = {edge: 0 for edge in targets["pin_edges"]}
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        planned = next((edge for edge, (_, patterns) in targets["pin_edges"].items()
                        if any(fnmatch.fnmatchcase(bus_key(name)[0], pattern) for pattern in patterns)), None)
        pins = bterm.getBPins()
        if planned is None:
            wrong.append(f"{name} has no edge in the plan")
            continue
        if not pins:
            wrong.append(f"{name} is not placed")
            continue
        box = pins[0].getBoxes()[0]
        edge = next((edge for edge, on in (("south", box.yMin() == die.yMin()), ("west", box.xMin() == die.xMin()),
                                           ("north", box.yMax() == die.yMax()), ("east", box.xMax() == die.xMax()))
                     if on), "no")
        layer = targets["pin_edges"][planned][0]
        if edge != planned:
            wrong.append(f"{name} is on the {edge} edge, planned {planned}")
        elif box.getTechLayer().getName() != layer:
            wrong.append(f"{name} is on {box.getTechLayer().getName()}, planned {layer}")
        else:
            placed[edge] += 1
    if wrong:
        fail(f"{len(wrong)} signal pins off plan, for example {wrong[0]}")
    else:
        ok("signal pins " + ", ".join(f"{count} on the {edge} edge on {targets['pin_edges'][edge][0]}"
                                      for edge, count in placed.items()) + ", none elsewhere")


# LAYERS
def check_layers(block, targets):
    top = block.getTech().findLayer(targets["top_layer"]).getRoutingLevel()
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    above.add(layer.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    above.add(box.getTechLayer().getName())
    if above:
        fail(f"shapes on {', '.join(sorted(above))} above the partition's top layer {targets['top_layer']}")
    else:
        ok(f"no pin or supply shape above {targets['top_layer']}")


# SCAN
def excluded(name, targets):
    return any(Path(name).match(pattern) for pattern in targets["scan_exclude"])


def next_scan_stage(net, seen):
    # Follow the net through buffers and inverters to the scan input or port that it feeds.
    found = []
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.fullmatch(master) and pin == "SI":
                found.append(("flop", inst))
            elif PASS_THROUGH.fullmatch(master) and iterm.isInputSignal():
                for other in inst.getITerms():
                    if other.isOutputSignal() and other.getNet() is not None:
                        frontier.append(other.getNet())
    return found


def spare_flop(inst):
    return SPARE_FLOP.fullmatch(inst.getName()) is not None


def check_spare_flops(spares):
    loose = []
    for inst in spares:
        net = inst.findITerm("D").getNet()
        drivers = [iterm.getInst().getMaster().getName() for iterm in net.getITerms()
                   if iterm.isOutputSignal()] if net else []
        if not drivers or not all(name.startswith("TIELO") for name in drivers):
            loose.append(inst.getName())
    if loose:
        fail(f"{len(loose)} spare flops without a tied D, for example {loose[0]}")
    elif spares:
        ok(f"{len(spares)} spare flops off the chains, D on a TIELO")


def check_scan_flops(block, targets):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith("ICG")]
    check_spare_flops([inst for inst in flops if spare_flop(inst)])
    flops = [inst for inst in flops if not spare_flop(inst)]
    plain = [inst.getName() for inst in flops
             if not SCAN_FLOP.fullmatch(inst.getMaster().getName()) and not excluded(inst.getName(), targets)]
    if plain:
        fail(f"{len(plain)} flops are no scan flops, for example {plain[0]}")
    elif not flops:
        fail("no flops found")
    else:
        ok(f"{len(flops)} flops, every one a scan flop or excluded")
    return flops, plain


def check_scan(block, targets):
    flops, plain = check_scan_flops(block, targets)

    on_chain = set()
    chains = 0
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bus_key(bterm.getName())):
        base, bit = bus_key(bterm.getName())
        if base != "scan_in":
            continue
        seen = set()
        stage = next_scan_stage(bterm.getNet(), seen) if bterm.getNet() else []
        length = 0
        while len(stage) == 1 and stage[0][0] == "flop":
            inst = stage[0][1]
            if inst.getName() in on_chain:
                break
            on_chain.add(inst.getName())
            length += 1
            stage = next_scan_stage(inst.findITerm("QN").getNet(), seen)
        if stage == [("port", f"scan_out[{bit}]")]:
            chains += 1
            ok(f"chain {bit}: scan_in[{bit}] through {length} flops to scan_out[{bit}]")
        else:
            fail(f"chain from scan_in[{bit}] breaks after {length} flops")
    if chains != targets["scan_chains"]:
        fail(f"{chains} complete scan chains, planned {targets['scan_chains']}")
    missing = [inst.getName() for inst in flops
               if SCAN_FLOP.fullmatch(inst.getMaster().getName()) and inst.getName() not in on_chain
               and not excluded(inst.getName(), targets)]
    if missing:
        fail(f"{len(missing)} scan flops on no chain, for example {missing[0]}")
    elif not plain:
        ok(f"all {len(on_chain)} flops on the chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, choices=sorted(TARGETS))
    parser.add_argument("--work", required=True, help="the level's build folder")
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    targets = TARGETS[args.design]
    results = Path(args.work) / "results" / "asap7" / args.design / "base"

    if not Path(args.config).is_file():
        print(f"FAIL {args.config} is missing")
        sys.exit(1)
    config = read_config(args.config)
    check_settings(config, targets)
    floorplan = load(results / "2_floorplan.odb")
    check_outline(floorplan, config, targets)
    check_utilization(floorplan, targets)

    # The top is checked at the floorplan alone, as its chains are stitched in placement.
    if "partitions" in targets:
        check_channels(floorplan, targets)
        check_partitions(floorplan, targets)
        check_overlaps(floorplan)
        check_supplies(floorplan)
        check_pin_edges(floorplan, targets)
        check_scan_flops(floorplan, targets)
        finish()
        return
    placed = load(results / "3_place.odb")
    check_macros(placed, targets)
    check_overlaps(placed)
    check_supplies(placed)
    check_pins(placed, targets)
    check_layers(placed, targets)
    check_scan(placed, targets)
    finish()


def finish():
    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
