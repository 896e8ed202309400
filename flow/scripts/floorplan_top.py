import math
import os
import re
import statistics
import sys

import odb

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MARGIN = 1.08
WIRE_SHARE = 0.75        # of the usable band tracks
CHANNEL = 4.0            # between partitions 0 and 1, and 2 and 3
CHANNEL_MAX = 10.0
SRAM_ACCESS = 6.0        # west of the SRAM pin edge: two row halos and rows for buffers
SRAM_EAST_GAP = 0.5
SRAM_GAP = 1.0
PARTITION_PIN_STRIP = 0.3
BAND_LAYERS = {"M4": 0.048, "M6": 0.064}

SOUTH_LAYER, SOUTH_PIN = "M5", (0.024, 0.192)
WEST_LAYER, WEST_PIN = "M4", (0.192, 0.024)
SOUTH_TRACK = (0.012, 0.048)
WEST_TRACK = (0.012, 0.048)

# Region of each unit, by module
REGIONS = {
    "rxfe_apb": "west",
    "rxfe_bridge": "west",
    "rxfe_regs": "west",
    "rxfe_stats": "centre",
    "rxfe_isqrt_div": "centre",
    "rxfe_hist": "centre",
    "rxfe_gs": "band",
    "rxfe_reset_sync": "band",
}


def fail(message):
    print(f"floorplan_top: {message}", file=sys.stderr)
    sys.exit(1)


def snap_down(value, step, offset=0.0):
    return math.floor((value - offset) / step + 1e-6) * step + offset


def snap_up(value, step, offset=0.0):
    return math.ceil((value - offset) / step - 1e-6) * step + offset


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


class Top:
    def __init__(self, block, netlist):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.db = block.getDb()
        self.insts = list(block.getInsts())
        self.commands = []
        self.figures = {}
        self.pins = {}
        self.module_of = self.read_modules(netlist)

        self.partitions = sorted((inst for inst in self.insts if inst.getMaster().getName() == "rxfe_trib"),
                                 key=lambda inst: inst.getName())
        self.srams = sorted((inst for inst in self.insts if inst.getMaster().getName() == "fakeram_256x64"),
                            key=lambda inst: inst.getName())
        if [inst.getName() for inst in self.partitions] != [f"u_trib{t}" for t in range(4)]:
            fail("expected partitions u_trib0 to u_trib3")
        if len(self.srams) != 2:
            fail(f"expected 2 history SRAMs, found {len(self.srams)}")
        others = [inst for inst in self.insts if inst.getMaster().isBlock()
                  and inst not in self.partitions and inst not in self.srams]
        if others:
            fail(f"macros without a place: {' '.join(inst.getName() for inst in others)}")

        self.partition_size = self.size(self.partitions[0].getMaster())
        self.sram_size = self.size(self.srams[0].getMaster())

    def microns(self, value):
        return value / self.dbu

    def size(self, master):
        return self.microns(master.getWidth()), self.microns(master.getHeight())

    def area(self, master):
        width, height = self.size(master)
        return width * height

    # NETLIST HIERARCHY
    @staticmethod
    def read_modules(netlist):
        # Yosys names each kept module after its master and its instance path.
        module_of = {}
        pattern = re.compile(r"^module \\?([A-Za-z_]\w*)\$rxfe\.(\S+) \(")
        with open(netlist) as stream:
            for line in stream:
                match = pattern.match(line)
                if match:
                    module_of[match.group(2).replace(".", "/")] = match.group(1)
        if not module_of:
            fail(f"{netlist} has no kept modules under rxfe, so the units cannot be told apart")
        return module_of

    def region_of(self, inst):
        name = inst.getName()
        if "/" not in name:
            return "band"
        unit = name.split("/")[0]
        module = self.module_of.get(unit)
        if module is None:
            fail(f"{name} belongs to {unit}, which is not a module in the netlist")
        if module not in REGIONS:
            fail(f"unit {unit} ({module}) has no region")
        return REGIONS[module]

    # AREAS
    def measure(self):
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]
        self.areas = {"west": 0.0, "centre": 0.0, "band": 0.0}
        self.region = {}
        scan_growth = 0.0
        for inst in self.cells:
            region = self.region_of(inst)
            self.region[inst.getName()] = region
            area = self.area(inst.getMaster())
            # The scan swap after the floorplan grows each flop to its SDFH twin.
            match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
            if match:
                twin = self.db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
                if twin is None:
                    fail("no SDFH scan twin in the libraries")
                scan_growth += self.area(twin) - area
                area = self.area(twin)
            self.areas[region] += area
        self.figures["synth_cells"] = len(self.cells)
        self.figures["scan_growth_um2"] = scan_growth
        for region, area in self.areas.items():
            self.figures[f"{region}_cell_area_um2"] = area

    # OUTLINE
    # The die is a committed setting. The band takes the height that the partitions leave,
    # the west strip its setting, and the centre column the width that remains.
    def place_outline(self, die_width, die_height, west):
        partition_width, partition_height = self.partition_size
        sram_width, sram_height = self.sram_size
        x0 = y0 = MARGIN
        x1, y1 = die_width - MARGIN, die_height - MARGIN
        if abs(x1 / SITE_WIDTH - round(x1 / SITE_WIDTH)) > 1e-6:
            fail(f"die width {die_width} puts the core's east edge off the {SITE_WIDTH} um site grid")
        band = y1 - y0 - partition_height
        if band <= 0 or abs(band / ROW_HEIGHT - round(band / ROW_HEIGHT)) > 1e-6:
            fail(f"die height {die_height} leaves a band of {band:.3f} um, not a whole number of rows")
        band_top = y0 + band

        # Partition origins sit on the M5 track pitch, so their pins meet the top's tracks.
        xs = [snap_up(x0 + west, 0.048)]
        xs.append(snap_up(xs[0] + partition_width + CHANNEL, 0.048))
        xs.append(None)
        xs.append(snap_down(x1 - partition_width, 0.048))
        xs[2] = snap_down(xs[3] - CHANNEL - partition_width, 0.048)
        column = (xs[1] + partition_width, xs[2])

        self.core = (x0, y0, x1, y1)
        self.die = (0.0, 0.0, die_width, die_height)
        self.band = (x0, y0, x1, band_top)
        self.west_strip = (x0, band_top, xs[0], y1)
        self.column = (column[0], band_top, column[1], y1)
        self.partition_boxes = [(x, band_top, x + partition_width, band_top + partition_height) for x in xs]
        self.channels = [(self.partition_boxes[0][2], band_top, self.partition_boxes[1][0], y1),
                         (self.partition_boxes[2][2], band_top, self.partition_boxes[3][0], y1)]
        if column[1] - column[0] < sram_width + SRAM_ACCESS + SRAM_EAST_GAP:
            fail(f"centre column of {column[1] - column[0]:.3f} um cannot hold the SRAMs and their access rows")
        for channel in self.channels:
            if channel[2] - channel[0] > CHANNEL_MAX:
                fail(f"channel of {channel[2] - channel[0]:.3f} um is wider than {CHANNEL_MAX} um")
            if channel[2] - channel[0] < CHANNEL - 1e-6:
                fail(f"channel of {channel[2] - channel[0]:.3f} um is narrower than {CHANNEL} um")

        # SRAMs from the column's north edge, on M4 tracks, east, so that rows stay free
        # beside their pins for the read registers and hold buffers
        sram_x = snap_down(column[1] - sram_width - SRAM_EAST_GAP, 0.048)
        upper_y = snap_down(y1 - sram_height, 0.048)
        lower_y = snap_down(upper_y - SRAM_GAP - sram_height, 0.048)
        self.sram_boxes = [(sram_x, upper_y, sram_x + sram_width, upper_y + sram_height),
                           (sram_x, lower_y, sram_x + sram_width, lower_y + sram_height)]

    def row_area(self, region):
        # Rows are cut around every macro by the row halo.
        blocked = [(box[0] - self.halo[0], box[1] - self.halo[1], box[2] + self.halo[0], box[3] + self.halo[1])
                   for box in self.partition_boxes + self.sram_boxes]
        if self.blocked_west:
            blocked.append(self.blocked_west)
        area = 0.0
        y = region[1]
        while y + ROW_HEIGHT <= region[3] + 1e-6:
            free = [(region[0], region[2])]
            for box in blocked:
                if box[1] < y + ROW_HEIGHT and box[3] > y:
                    free = [piece for low, high in free
                            for piece in ((low, min(high, box[0])), (max(low, box[2]), high))
                            if piece[1] - piece[0] > SITE_WIDTH]
            area += ROW_HEIGHT * sum(high - low for low, high in free)
            y += ROW_HEIGHT
        return area

    def densities(self):
        regions = {"band": self.band, "west": self.west_strip, "centre": self.column}
        rows = {name: self.row_area(box) for name, box in regions.items()}
        areas = dict(self.areas)
        # a strip without rows leaves the APB side to the band's west end
        if rows["west"] < ROW_HEIGHT:
            areas["band"] += areas.pop("west")
            del regions["west"]
        densities = {name: areas[name] / rows[name] for name in regions}
        densities["all"] = sum(self.areas.values()) / sum(rows.values())
        return densities

    # BAND WIRES
    def band_tracks(self, height, straps):
        raw = {layer: int(height / pitch) for layer, pitch in BAND_LAYERS.items()}
        width, pitch = straps
        blocked = 2 * int(height / pitch + 1) * (math.ceil(width / BAND_LAYERS["M6"]) + 1)
        usable = (sum(raw.values()) - blocked) * (1.0 - self.adjustment)
        return raw, blocked, usable

    def count_crossings(self):
        # A placement along x alone: ports, macro pins and the units of the strip and the
        # column stay put, and each band cell moves to the median of its nets.
        fixed = {}
        for t, inst in enumerate(self.partitions):
            for iterm in inst.getITerms():
                box = iterm.getMTerm().getBBox()
                fixed[(inst.getName(), iterm.getMTerm().getName())] = (
                    self.partition_boxes[t][0] + self.microns(0.5 * (box.xMin() + box.xMax())))
        for index, inst in enumerate(self.srams):
            for iterm in inst.getITerms():
                fixed[(inst.getName(), iterm.getMTerm().getName())] = self.sram_boxes[index][0]
        centre_x = {"west": 0.5 * (self.west_strip[0] + self.west_strip[2]),
                    "centre": 0.5 * (self.column[0] + self.column[2])}

        position = {}
        movable = []
        band_middle = 0.5 * (self.band[0] + self.band[2])
        for inst in self.cells:
            region = self.region[inst.getName()]
            if region == "band":
                position[inst.getName()] = band_middle
                movable.append(inst)
            else:
                position[inst.getName()] = centre_x[region]

        nets = []
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            pins = []
            for iterm in net.getITerms():
                inst = iterm.getInst()
                key = (inst.getName(), iterm.getMTerm().getName())
                pins.append(("fixed", fixed[key]) if key in fixed else ("cell", inst.getName()))
            for bterm in net.getBTerms():
                if bterm.getName() not in self.pins:
                    fail(f"port {bterm.getName()} has no place")
                pins.append(("fixed", self.pins[bterm.getName()][0]))
            if len(pins) > 1:
                nets.append(pins)

        def where(pin):
            return pin[1] if pin[0] == "fixed" else position[pin[1]]

        nets_of = {}
        for pins in nets:
            if len(pins) > 64:
                continue
            for pin in pins:
                if pin[0] == "cell":
                    nets_of.setdefault(pin[1], []).append(pins)
        for _ in range(40):
            for inst in movable:
                name = inst.getName()
                targets = []
                for pins in nets_of.get(name, []):
                    others = [where(pin) for pin in pins if pin != ("cell", name)]
                    if others:
                        targets.append(statistics.median(others))
                if targets:
                    position[name] = min(max(statistics.median(targets), self.band[0]), self.band[2])

        spans = []
        for pins in nets:
            xs = [where(pin) for pin in pins]
            spans.append((min(xs), max(xs)))

        cuts = []
        for t, box in enumerate(self.partition_boxes):
            cuts.append((f"under u_trib{t}", 0.5 * (box[0] + box[2])))
        for index, channel in enumerate(self.channels):
            cuts.append((f"channel {index}", 0.5 * (channel[0] + channel[2])))
        return [(name, x, sum(1 for low, high in spans if low < x < high)) for name, x in sorted(cuts, key=lambda cut: cut[1])]

    # PINS
    def plan_pins(self):
        bterms = {bterm.getName(): bterm for bterm in self.block.getBTerms()
                  if bterm.getSigType() not in ("POWER", "GROUND")}
        by_base = {}
        for name in bterms:
            base, bit = bus_key(name)
            by_base.setdefault(base, []).append((bit, name))

        def bits(base, low=None, high=None):
            if base not in by_base:
                fail(f"port {base} is in the pin plan but not in the netlist")
            return [name for bit, name in sorted(by_base[base])
                    if low is None or low <= bit <= high]

        # South edge, lane by lane
        for t, box in enumerate(self.partition_boxes):
            names = bits("in_data", 32 * t, 32 * t + 31) + bits("out_data", 40 * t, 40 * t + 39)
            self.row_of_pins(names, box[0] + 1.0, box[2] - 1.0, "south", 12)

        middle = ["in_valid", "in_block_start", "clk", "rst_n", "out_valid"]
        centre = 0.5 * (self.die[0] + self.die[2])
        self.row_of_pins(middle, centre - 3.0, centre + 3.0, "south", 12)

        # West edge, packed from the south end, scan and test lowest
        west = (bits("scan_in") + bits("scan_out") + ["scan_en", "test_mode", "pclk", "presetn", "psel",
                "penable", "pwrite"] + bits("paddr") + bits("pwdata") + bits("pstrb") + bits("pprot")
                + bits("prdata") + ["pready", "pslverr"])
        self.row_of_pins(west, self.band[1] + 1.0, self.core[3] - 1.0, "west", 8, centred=False)

        unplanned = sorted(set(bterms) - set(self.pins))
        if unplanned:
            fail(f"ports without a planned place: {' '.join(unplanned)}")

    def row_of_pins(self, names, first, last, edge, tracks, centred=True):
        offset, pitch = SOUTH_TRACK if edge == "south" else WEST_TRACK
        step = snap_down((last - first) / max(1, len(names) - 1), pitch)
        step = min(step, tracks * pitch)
        if step < pitch:
            fail(f"{len(names)} pins do not fit on the {edge} edge between {first:.2f} and {last:.2f}")
        middle = 0.5 * (first + last) if centred else first + 0.5 * step * (len(names) - 1)
        start = snap_down(middle - 0.5 * step * (len(names) - 1), pitch, offset)
        for index, name in enumerate(names):
            if name in self.pins:
                fail(f"port {name} is planned twice")
            along = start + index * step
            if edge == "south":
                self.pins[name] = (along, 0.0)
                self.commands.append(f"place_pin -pin_name {{{name}}} -layer {SOUTH_LAYER} -location {{{along:.3f} 0}} "
                                     f"-pin_size {{{SOUTH_PIN[0]} {SOUTH_PIN[1]}}} -force_to_die_boundary")
            else:
                self.pins[name] = (0.0, along)
                self.commands.append(f"place_pin -pin_name {{{name}}} -layer {WEST_LAYER} -location {{0 {along:.3f}}} "
                                     f"-pin_size {{{WEST_PIN[0]} {WEST_PIN[1]}}} -force_to_die_boundary")

    # MACROS AND BLOCKAGES
    def plan_macros(self):
        for inst, box in zip(self.partitions + self.srams, self.partition_boxes + self.sram_boxes):
            self.commands.append(f"place_macro -macro_name {{{inst.getName()}}} "
                                 f"-location {{{box[0]:.3f} {box[1]:.3f}}} -orientation R0")
            self.figures[f"macro {inst.getName()}"] = f"{inst.getMaster().getName()} at ({box[0]:.3f}, {box[1]:.3f}) R0"
        for channel in self.channels:
            self.commands.append("create_blockage -region {" + " ".join(f"{value:.3f}" for value in channel) + "}")

        # Top wiring stays off the partitions below M6 (the abstract leaves their margin open),
        # except along the south edge where their pins are.
        self.commands.append("set block [ord::get_db_block]")
        self.commands.append("set dbu [$block getDbUnitsPerMicron]")
        for box in self.partition_boxes:
            corners = " ".join(f"[expr {{round({value:.3f} * $dbu)}}]"
                               for value in (box[0], box[1] + PARTITION_PIN_STRIP, box[2], box[3]))
            self.commands.append("foreach layer {M1 M2 M3 M4 M5} {")
            self.commands.append(f"  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {corners}")
            self.commands.append("}")

    # WEST STRIP
    # The strip keeps rows only at its south end, RXFE_WEST_ROWS um of them. Above that it
    # carries the west pins' wires alone, so that no unit spills into it.
    def plan_west_rows(self, height):
        strip = self.west_strip
        top = snap_up(min(strip[1] + self.halo[1] + height, strip[3]) if height > 0 else strip[1], ROW_HEIGHT, MARGIN)
        if top < strip[3]:
            # The rows above start at the partition's edge instead. A placement blockage would
            # leave the rows' end caps on blocked sites, which detailed placement refuses.
            self.commands += [
                "set block [ord::get_db_block]",
                "set dbu [$block getDbUnitsPerMicron]",
                "foreach row [$block getRows] {",
                "  set box [$row getBBox]",
                f"  if {{[$box yMin] >= round({top:.3f} * $dbu) && [$box xMin] < round({strip[2]:.3f} * $dbu)}} {{",
                "    set site [$row getSite]",
                "    set name [$row getName]",
                "    set orient [$row getOrient]",
                "    set spacing [$site getWidth]",
                f"    set first [expr {{[$box xMin] + $spacing * int(ceil(double(round({strip[2]:.3f} * $dbu) - [$box xMin]) / $spacing))}}]",
                "    set count [expr {([$box xMax] - $first) / $spacing}]",
                "    set y [$box yMin]",
                "    odb::dbRow_destroy $row",
                "    odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $count $spacing",
                "  }",
                "}",
            ]
        self.figures["west_strip_rows_um"] = top - strip[1]
        self.blocked_west = (strip[0], top, strip[2], strip[3]) if top < strip[3] else None

    # OUTPUT
    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(f"{folder}/outline.mk", "w") as stream:
            stream.write("export DIE_AREA = " + " ".join(f"{value:.3f}" for value in self.die) + "\n")
            stream.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in self.core) + "\n")
        with open(f"{folder}/footprint.tcl", "w") as stream:
            stream.write("\n".join(self.commands) + "\n")
        with open(f"{folder}/pin_order.txt", "w") as stream:
            for name, (x, y) in sorted(self.pins.items(), key=lambda item: (item[1][1], item[1][0])):
                stream.write(f"{name} {x:.3f} {y:.3f}\n")
        with open(f"{folder}/figures.txt", "w") as stream:
            for key, value in self.figures.items():
                stream.write(f"{key}: {value:.3f}\n" if isinstance(value, float) else f"{key}: {value}\n")


def strap_setting(pdn_file):
    # M6 straps over the rows
    with open(pdn_file) as stream:
        text = stream.read()
    match = re.search(r"add_pdn_stripe -grid \{?\w+\}? -layer \{?M6\}? -width \{?([\d.]+)\}?.*?-pitch \{?([\d.]+)\}?", text)
    if not match:
        fail(f"{pdn_file} has no M6 straps over the rows")
    return float(match.group(1)), float(match.group(2))


def routing_adjustment(fastroute_file):
    with open(fastroute_file) as stream:
        text = stream.read()
    match = re.search(r"set_global_routing_layer_adjustment\s+\S+\s+([\d.]+)", text)
    if not match:
        fail(f"{fastroute_file} sets no routing layer adjustment")
    return float(match.group(1))


def main():
    results = os.environ["RESULTS_DIR"]
    folder = os.path.join(os.environ["WORK_HOME"], "floorplan")
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(results, "1_synth.odb"))
    top = Top(db.getChip().getBlock(), os.path.join(results, "1_2_yosys.v"))
    top.adjustment = routing_adjustment(os.environ["FASTROUTE_TCL"])
    top.halo = (float(os.environ["MACRO_ROWS_HALO_X"]), float(os.environ["MACRO_ROWS_HALO_Y"]))
    place_density = float(os.environ["PLACE_DENSITY"])
    straps = strap_setting(os.environ["PDN_TCL"])
    top.measure()

    # OUTLINE
    die_width, die_height = (float(value) for value in os.environ["RXFE_DIE_SIZE"].split())
    top.place_outline(die_width, die_height, float(os.environ["RXFE_WEST_STRIP"]))
    top.plan_west_rows(float(os.environ["RXFE_WEST_ROWS"]))
    band = top.band[3] - top.band[1]
    densities = top.densities()
    if densities.pop("all") > place_density:
        fail(f"the rows are {100 * top.densities()['all']:.1f}% full, over the placement density {place_density}")
    top.plan_pins()
    crossings = top.count_crossings()
    worst = max(count for _, _, count in crossings)
    _, _, usable = top.band_tracks(band, straps)
    if worst > WIRE_SHARE * usable:
        fail(f"the band's worst cut carries {worst} wires, over {100 * WIRE_SHARE:.0f}% of its {round(usable)} tracks")
    top.plan_macros()

    raw, blocked, usable = top.band_tracks(band, straps)
    core_area = (top.core[2] - top.core[0]) * (top.core[3] - top.core[1])
    partition_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in top.partition_boxes)
    channel_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in top.channels)
    placeable = core_area - partition_area - channel_area
    sram_area = 2 * top.sram_size[0] * top.sram_size[1]
    cell_area = sum(top.areas.values())
    die_width, die_height = top.die[2], top.die[3]
    top.figures.update({
        "die_width_um": die_width,
        "die_height_um": die_height,
        "width_to_height": die_width / die_height,
        "band_height_um": top.band[3] - top.band[1],
        "west_strip_width_um": top.west_strip[2] - top.west_strip[0],
        "centre_column_width_um": top.column[2] - top.column[0],
        "placeable_area_um2": placeable,
        "utilization_pct": 100.0 * (cell_area + sram_area) / placeable,
        "cell_utilization_pct": 100.0 * cell_area / (placeable - sram_area),
        "row_density_pct": 100.0 * top.densities()["all"],
    })
    for region, density in densities.items():
        top.figures[f"{region}_row_density_pct"] = 100.0 * density
    for name, x, count in crossings:
        top.figures[f"band wires {name} (x {x:.1f})"] = count
    top.figures["band_tracks_M4_M6"] = sum(raw.values())
    top.figures["band_tracks_under_straps"] = blocked
    top.figures["band_tracks_usable"] = round(usable)
    top.figures["band_worst_track_use_pct"] = 100.0 * worst / usable
    top.write(folder)

    print(f"die area  {' '.join(f'{value:.3f}' for value in top.die)}")
    print(f"core area {' '.join(f'{value:.3f}' for value in top.core)}")
    for key, value in top.figures.items():
        print(f"  {key:40s} {value:.3f}" if isinstance(value, float) else f"  {key:40s} {value}")
    print(f"band: worst cut {worst} wires on {round(usable)} usable M4 and M6 tracks "
          f"({100.0 * worst / usable:.0f}%, limit {100 * WIRE_SHARE:.0f}%)")


if __name__ == "__main__":
    main()
