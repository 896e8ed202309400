#!/usr/bin/env python3
import argparse
import math
import re
import sys

import odb

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
PIN_LAYER = "M5"
PIN_SIZE = (0.024, 0.192)


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def ordered(bterms, base_names):
    # every bit of each named port, lowest bit first
    by_base = {}
    for bterm in bterms:
        base, bit = bus_key(bterm.getName())
        by_base.setdefault(base, []).append((bit, bterm.getName()))
    names = []
    for base in base_names:
        if base not in by_base:
            fail(f"port {base} is in the pin order but not in the netlist")
        names += [name for _, name in sorted(by_base[base])]
    return names


class Plan:
    def __init__(self, block, core_size, margin):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.grid = block.getTech().getManufacturingGrid() / self.dbu
        self.core_size = core_size
        self.margin = margin
        self.macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        self.cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
        self.commands = []
        self.figures = {}

    def microns(self, value):
        return value / self.dbu

    def master_area(self, master):
        return self.microns(master.getWidth()) * self.microns(master.getHeight())

    def on_grid(self, value):
        return round(value / self.grid) * self.grid

    # OUTLINE
    def size_core(self, scan_twin):
        cell_area = sum(self.master_area(inst.getMaster()) for inst in self.cells)
        macro_area = sum(self.master_area(inst.getMaster()) for inst in self.macros)

        # The scan swap after the floorplan grows each flop to its SDFH twin, so count that area now.
        scan_growth = 0.0
        for inst in self.cells:
            twin = scan_twin(inst.getMaster().getName())
            if twin:
                twin_master = self.block.getDb().findMaster(twin)
                if twin_master is None:
                    fail(f"scan twin {twin} is not in the libraries")
                scan_growth += self.master_area(twin_master) - self.master_area(inst.getMaster())

        placed_area = cell_area + scan_growth + macro_area
        width, height = self.core_size
        if abs(width / SITE_WIDTH - round(width / SITE_WIDTH)) > 1e-6 or abs(height / ROW_HEIGHT - round(height / ROW_HEIGHT)) > 1e-6:
            fail(f"core of {width} x {height} um is not a whole number of sites and rows")

        self.core = (self.margin, self.margin, self.margin + width, self.margin + height)
        self.die = (0.0, 0.0, width + 2 * self.margin, height + 2 * self.margin)
        self.figures.update({
            "synth_cells": len(self.cells),
            "synth_cell_area_um2": cell_area,
            "scan_growth_um2": scan_growth,
            "macro_count": len(self.macros),
            "macro_area_um2": macro_area,
            "core_width_um": width,
            "core_height_um": height,
            "core_area_um2": width * height,
            "utilization_pct": 100.0 * placed_area / (width * height),
        })

    # MACROS
    def find_macros(self, master_name):
        found = sorted((inst for inst in self.macros if inst.getMaster().getName() == master_name),
                       key=lambda inst: inst.getName())
        return found

    def place_macro(self, inst, x, y, orientation, halo):
        # Rows of the macro's M4 pins fall on M4 tracks only at multiples of the track pitch.
        x, y = self.on_grid(x), self.on_grid(snap_down(y, M4_PITCH))
        name = inst.getName()
        self.commands.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
        # An instance's halo box holds its left, bottom, right and top widths.
        width = int(round(halo * self.dbu))
        self.commands.append(f"odb::dbBox_create [[ord::get_db_block] findInst {{{name}}}] "
                             f"{width} {width} {width} {width}")
        self.figures[f"macro {name}"] = f"{inst.getMaster().getName()} at ({x:.3f}, {y:.3f}) {orientation}"

    # PINS
    def place_south_pins(self, names, clock):
        if clock not in names:
            names = names[:len(names) // 2] + [clock] + names[len(names) // 2:]
        unplanned = sorted(set(bterm.getName() for bterm in self.signal_bterms()) - set(names))
        if unplanned:
            fail(f"ports without a planned position: {' '.join(unplanned)}")

        # Pins sit on M5 tracks (offset 0.012, pitch 0.048) across the core's width.
        pitch = 0.048
        first = self.core[0] + 1.0
        last = self.core[2] - 1.0
        step = snap_down((last - first) / (len(names) - 1), pitch)
        if step < pitch:
            fail(f"{len(names)} pins do not fit on the south edge")
        start = snap_down(0.5 * (first + last) - 0.5 * step * (len(names) - 1) - 0.012, pitch) + 0.012
        for index, name in enumerate(names):
            x = start + index * step
            self.commands.append(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} "
                                 f"-location {{{x:.3f} {self.die[1] + 0.5 * PIN_SIZE[1]:.3f}}} "
                                 f"-pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}} -force_to_die_boundary")
        self.figures["signal_pins"] = len(names)
        self.figures["pin_step_um"] = step
        self.pin_order = names

    def signal_bterms(self):
        return [bterm for bterm in self.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]

    # OUTPUT
    def write(self, folder):
        die = " ".join(f"{value:.3f}" for value in self.die)
        core = " ".join(f"{value:.3f}" for value in self.core)
        with open(f"{folder}/outline.mk", "w") as stream:
            stream.write(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")
        with open(f"{folder}/footprint.tcl", "w") as stream:
            stream.write("\n".join(self.commands) + "\n")
        with open(f"{folder}/pin_order.txt", "w") as stream:
            stream.write("\n".join(self.pin_order) + "\n")
        with open(f"{folder}/figures.txt", "w") as stream:
            for key, value in self.figures.items():
                stream.write(f"{key}: {value:.3f}\n" if isinstance(value, float) else f"{key}: {value}\n")

    def report(self):
        print(f"die area  {' '.join(f'{value:.3f}' for value in self.die)}")
        print(f"core area {' '.join(f'{value:.3f}' for value in self.core)}")
        for key, value in self.figures.items():
            print(f"  {key:28s} {value:.3f}" if isinstance(value, float) else f"  {key:28s} {value}")


def trib_scan_twin(master_name):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master_name)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


def plan_trib(plan):
    plan.size_core(trib_scan_twin)
    llx, lly, urx, ury = plan.core

    # Snapshot buffers stand in the north corners with their pin edges facing the channel
    # between them, which opens onto the LMS engine below. The preset table hangs from the
    # north edge in the middle of that channel.
    halo = 2.0
    snapshots = plan.find_macros("fakeram7_256x32")
    presets = plan.find_macros("fakeram7_64x28")
    if len(snapshots) != 2 or len(presets) != 1:
        fail(f"expected 2 snapshot buffers and 1 preset table, found {len(snapshots)} and {len(presets)}")
    snapshot_width = plan.microns(snapshots[0].getMaster().getWidth())
    snapshot_height = plan.microns(snapshots[0].getMaster().getHeight())
    preset_width = plan.microns(presets[0].getMaster().getWidth())
    preset_height = plan.microns(presets[0].getMaster().getHeight())
    channel = (urx - llx) - 2 * snapshot_width
    if channel < preset_width + 4 * halo + 8.0:
        fail(f"channel of {channel:.2f} um between the snapshot buffers is too narrow for the preset table")

    plan.place_macro(snapshots[0], llx, ury - snapshot_height, "MY", halo)
    plan.place_macro(snapshots[1], urx - snapshot_width, ury - snapshot_height, "R0", halo)
    plan.place_macro(presets[0], 0.5 * (llx + urx - preset_width), ury - preset_height, "R0", halo)
    plan.figures["macro_channel_um"] = channel
    plan.figures["macro_halo_um"] = halo

    bterms = plan.signal_bterms()
    inputs = ordered(bterms, ["in_data", "in_valid", "in_block_start", "rst_n",
                              "reg_valid", "reg_sel", "reg_write", "reg_addr", "reg_wdata", "reg_wstrb", "reg_last"])
    outputs = ordered(bterms, ["out_data", "out_valid", "out_block_start", "reg_ready", "reg_rdata", "reg_error"])
    scan = ordered(bterms, ["scan_en", "test_mode", "scan_in", "scan_out"])
    plan.place_south_pins(inputs + outputs + scan, "clk")


PLANS = {"rxfe_trib": plan_trib}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, choices=sorted(PLANS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--core-size", type=float, nargs=2, required=True, help="core width and height, um")
    parser.add_argument("--margin", type=float, default=1.08)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    plan = Plan(block, args.core_size, args.margin)
    PLANS[args.design](plan)
    plan.write(args.out)
    plan.report()


if __name__ == "__main__":
    main()
