#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "final"]

# ORFS variables that name the files each stage reads, beside the level's config.mk.
# Synthesis only passes the SDC on (the ABC period is set in the config), so the floorplan
# stage takes it over and a new SDC does not cost a new netlist.
STAGE_VARIABLES = {
    "synth": ["VERILOG_FILES"],
    "floorplan": ["SDC_FILE", "PDN_TCL", "POST_FLOORPLAN_TCL"],
    "place": ["SDC_FILE", "POST_GLOBAL_PLACE_TCL", "POST_RESIZE_TCL", "POST_DETAIL_PLACE_TCL"],
    "cts": ["RXFE_SDC_FILE", "PRE_CTS_TCL", "POST_CTS_TCL"],
    "grt": ["FASTROUTE_TCL", "PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL"],
    "route": ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL"],
    "final": ["PRE_FINAL_REPORT_TCL", "POST_FINAL_REPORT_TCL"],
}
STAGE_SCRIPTS = {
    "synth": [],
    "floorplan": ["floorplan.py", "scan.tcl"],
    "place": ["scan.tcl", "spares.tcl"],
    "cts": ["corner_slack.tcl"],
    "grt": ["corner_slack.tcl"],
    "route": ["../rxfe/route_hold_check.tcl"],
    "final": ["corner_slack.tcl"],
}
# Sections of config.mk, marked by a comment in capitals, that each stage reads. The lines
# above the first section belong to every stage.
STAGE_SECTIONS = {
    "synth": ["LIBRARIES", "SYNTHESIS"],
    "floorplan": ["FLOORPLAN", "SCAN"],
    "place": ["SCAN", "PLACEMENT"],
    "cts": ["CLOCK TREE"],
    "grt": ["ROUTING"],
    "route": ["ROUTING"],
    "final": ["FINAL"],
}
RESULTS = {
    "synth": ["1_synth.odb"],
    "floorplan": ["2_floorplan.odb"],
    "place": ["3_place.odb"],
    "cts": ["4_cts.odb"],
    "grt": ["5_1_grt.odb"],
    "route": ["5_route.odb"],
    "final": ["6_final.odb", "6_final.gds"],
}
# ORFS make targets of each stage, and its clean target. Detailed routing keeps the global
# route, so that a new detailed route starts from the one that was judged.
TARGETS = {
    "synth": ["synth"],
    "floorplan": ["do-floorplan"],
    "place": ["do-place"],
    "cts": ["do-cts"],
    "grt": ["do-5_1_grt"],
    "route": ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
    "final": ["do-finish", "do-gds"],
}
CLEAN = {"synth": "clean_synth", "floorplan": "clean_floorplan", "place": "clean_place",
         "cts": "clean_cts", "grt": "clean_route", "route": None, "final": "clean_finish"}
ROUTE_FILES = ["results/*/*/*/5_2_*", "results/*/*/*/5_3_*", "results/*/*/*/5_route.*",
               "reports/*/*/*/5_route_drc.rpt*", "logs/*/*/*/5_2_*", "logs/*/*/*/5_3_*"]

# Logs of the stages that report figures. The slack comes from the stage's own hook, one
# line a corner. The tree step's metrics are taken before the repair in its hook, so they
# are left out.
LOGS = {"cts": "4_1_cts", "grt": "5_1_grt", "route": "5_2_route", "final": "6_report"}
FIGURES = ["clock__skew__setup", "clock__skew__hold", "design__instance__count__stdcell",
           "design__instance__area__stdcell", "design__instance__utilization"]


class Level:
    def __init__(self, root, design, flow_home, options, synth_options, work=None):
        self.root = root
        self.design = design
        self.flow_home = flow_home
        self.options = options
        self.synth_options = synth_options
        self.config = root / "flow" / design / "config.mk"
        self.work = work or root / "build" / design
        self.results = self.work / "results" / "asap7" / design / "base"
        self.stamps = self.work / "stamps"
        if not self.config.is_file():
            sys.exit(f"stage: {self.config} is missing")

    def make(self, *targets, quiet=False, options=None):
        options = self.options if options is None else options
        command = ["make", "-C", str(self.flow_home), f"DESIGN_CONFIG={self.config}",
                   f"WORK_HOME={self.work}", *options, *targets]
        if quiet:
            return subprocess.run(command, check=True, capture_output=True, text=True).stdout
        print("+", " ".join(command), flush=True)
        subprocess.run(command, check=True)
        return ""

    def variable(self, name):
        output = self.make("--no-print-directory", "-s", f"print-{name}", quiet=True)
        prefix = f"{name}:"
        for line in output.splitlines():
            if line.startswith(prefix):
                return line[len(prefix):].split()
        sys.exit(f"stage: ORFS did not print {name}")

    def config_sections(self):
        sections = {"": []}
        current = ""
        for line in self.config.read_text().splitlines():
            match = re.fullmatch(r"# ([A-Z][A-Z ]+)", line.strip())
            if match:
                current = match.group(1)
                sections.setdefault(current, [])
            sections[current].append(line)
        known = {name for names in STAGE_SECTIONS.values() for name in names}
        unknown = sorted(set(sections) - known - {""})
        if unknown:
            sys.exit(f"stage: {self.config} has sections that no stage reads: {', '.join(unknown)}")
        return sections

    def inputs(self, stage):
        files = []
        for name in STAGE_VARIABLES[stage]:
            files += [Path(word) for word in self.variable(name)]
        files += [self.root / "flow" / "scripts" / script for script in STAGE_SCRIPTS[stage]]
        return sorted(set(file.absolute() for file in files))

    def digest(self, stage, previous):
        hash = hashlib.sha256()
        hash.update(previous.encode())
        hash.update("\0".join(self.stage_options(stage)).encode())
        sections = self.config_sections()
        for name in [""] + STAGE_SECTIONS[stage]:
            hash.update("\n".join(sections.get(name, [])).encode())
        for file in self.inputs(stage):
            if not file.is_file():
                sys.exit(f"stage: {stage} input {file} is missing")
            try:
                name = str(file.relative_to(self.root))
            except ValueError:
                name = str(file)
            hash.update(name.encode() + b"\0" + file.read_bytes())
        return hash.hexdigest()

    def stage_options(self, stage):
        # a synthesis option replaces the general one of the same variable
        if stage != "synth":
            return self.options
        names = {option.split("=", 1)[0] for option in self.synth_options}
        return [option for option in self.options if option.split("=", 1)[0] not in names] + self.synth_options

    def stamp(self, stage):
        return self.stamps / f"{stage}.sha256"

    def clean(self, stage):
        for later in STAGES[STAGES.index(stage):]:
            if CLEAN[later]:
                self.make(CLEAN[later])
            else:
                for pattern in ROUTE_FILES:
                    for path in self.work.glob(pattern):
                        path.unlink()
            self.stamp(later).unlink(missing_ok=True)

    def run(self, stage):
        if stage == "floorplan":
            folder = self.work / "floorplan"
            folder.mkdir(parents=True, exist_ok=True)
            command = ["openroad", "-python", "-no_splash", "-exit",
                       str(self.root / "flow" / "scripts" / "floorplan.py"),
                       "--design", self.design, "--odb", str(self.results / RESULTS["synth"][0]),
                       "--out", str(folder),
                       "--core-size", *self.variable("FLOORPLAN_CORE_SIZE")]
            print("+", " ".join(command), flush=True)
            subprocess.run(command, check=True)
            sdc = Path(self.variable("SDC_FILE")[0])
            (self.results / "1_synth.sdc").write_bytes(sdc.read_bytes())
        self.make(*TARGETS[stage], options=self.stage_options(stage))

    def figures(self, stage):
        if stage not in LOGS:
            return
        logs = self.work / "logs" / "asap7" / self.design / "base"
        last = {}
        for line in (logs / f"{LOGS[stage]}.log").read_text().splitlines():
            if line.startswith("slack: "):
                print(f"stage: {self.design} {stage} {line}")
            elif "Number of violations" in line:
                last["violations"] = line.split("]")[-1].strip()
            elif re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%", line):
                last["overflow"] = "overflow (H / V / total) " + line.split("%")[-1].strip()
        for line in last.values():
            print(f"stage: {self.design} {stage} {line}")
        metrics = logs / f"{LOGS[stage]}.json"
        if stage != "cts" and metrics.is_file():
            for key, value in json.loads(metrics.read_text()).items():
                if any(key.endswith("__" + figure) for figure in FIGURES):
                    print(f"stage: {self.design} {stage} {key.split('__', 1)[1]} = {value}")

    def link_results(self):
        for link, target in (("synth.v", "1_2_yosys.v"), ("placed.odb", "3_place.odb"),
                             ("final.odb", "6_final.odb")):
            path = self.work / link
            path.unlink(missing_ok=True)
            if (self.results / target).is_file():
                path.symlink_to((self.results / target).relative_to(self.work))

    def bring_up_to(self, target):
        previous = ""
        for stage in STAGES[:STAGES.index(target) + 1]:
            digest = self.digest(stage, previous)
            stamp = self.stamp(stage)
            results = [self.results / name for name in RESULTS[stage]]
            if stamp.is_file() and stamp.read_text().strip() == digest and all(r.is_file() for r in results):
                print(f"stage: {self.design} {stage} is up to date")
            else:
                print(f"stage: {self.design} {stage} inputs changed, rebuilding", flush=True)
                self.clean(stage)
                start = time.time()
                self.run(stage)
                for result in results:
                    if not result.is_file():
                        sys.exit(f"stage: {stage} left no {result}")
                self.stamps.mkdir(parents=True, exist_ok=True)
                stamp.write_text(digest + "\n")
                print(f"stage: {self.design} {stage} took {time.time() - start:.0f} s")
                self.figures(stage)
            previous = digest
        self.link_results()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--synth-option", action="append", default=[],
                        help="a variable for synthesis alone, in place of the general one")
    parser.add_argument("--work", type=Path, help="the level's build folder, in place of build/DESIGN")
    parser.add_argument("options", nargs="*", help="variables for ORFS's make command line")
    args = parser.parse_args()
    root = Path(os.path.abspath(__file__)).parents[2]
    work = args.work.absolute() if args.work else None
    Level(root, args.design, Path(args.flow_home), args.options, args.synth_option, work).bring_up_to(args.stage)


if __name__ == "__main__":
    main()
