#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import odb

TARGETS = {
    "rxfe_trib": {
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
}
FLUSH_UM = 0.05
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_\w+")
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
    setting = config.get("FLOORPLAN_UTILIZATION")
    if setting is None or float(setting) != targets["utilization_pct"]:
        fail(f"FLOORPLAN_UTILIZATION is {setting}, the floorplan target is {targets['utilization_pct']:g}")
    else:
        ok(f"FLOORPLAN_UTILIZATION {setting}")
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
    for axis in "XY":
        halo = config.get(f"MACRO_ROWS_HALO_{axis}")
        if halo is None or float(halo) < targets["halo_um"]:
            fail(f"MACRO_ROWS_HALO_{axis} is {halo}, planned {targets['halo_um']:g} um")


# UTILIZATION
def check_utilization(block, targets):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    core_area = core.dx() * core.dy() / dbu ** 2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isEndCap() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        used += area(block, master)
    utilization = 100.0 * used / core_area
    if abs(utilization - targets["utilization_pct"]) > 1.0:
        fail(f"utilization at the floorplan {utilization:.2f}%, target {targets['utilization_pct']:g}% within a point")
    else:
        ok(f"utilization at the floorplan {utilization:.2f}%")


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


def check_scan(block, targets):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith("ICG")]
    plain = [inst.getName() for inst in flops
             if not SCAN_FLOP.fullmatch(inst.getMaster().getName()) and not excluded(inst.getName(), targets)]
    if plain:
        fail(f"{len(plain)} flops are no scan flops, for example {plain[0]}")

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
    check_settings(read_config(args.config), targets)
    check_utilization(load(results / "2_floorplan.odb"), targets)
    placed = load(results / "3_place.odb")
    check_macros(placed, targets)
    check_overlaps(placed)
    check_supplies(placed)
    check_pins(placed, targets)
    check_layers(placed, targets)
    check_scan(placed, targets)

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
