#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import subprocess
import sys
from pathlib import Path

PERIOD_NS = 10
PATTERN_MARGIN = 64
HELD_HIGH = {"test_mode", "scan_en", "rst_n", "presetn"}
CLOCKS = {"clk", "pclk"}
REQUIRED_INPUTS = ("clk", "rst_n", "test_mode", "scan_en")


class Unusable(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# CHAIN REPORTS
CHAIN_LINE = re.compile(r"chain (\d+) length (\d+)$")
FLOP_LINE = re.compile(r"  (\S+) (inverting|true)$")
END_LINE = re.compile(r"  end (inverted back|true) at scan_out\[(\d+)\]$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# chain number to [length, inverted end to end, flop names]
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        where = f"{path}:{number}"
        match = CHAIN_LINE.match(line)
        if match:
            if current is not None:
                raise Unusable(f"{where}: chain {current} has no end line")
            current = int(match.group(1))
            if current in chains:
                raise Unusable(f"{where}: chain {current} listed twice")
            chains[current] = [int(match.group(2)), None, []]
            continue
        if current is None:
            raise Unusable(f"{where}: unparsed line '{line}'")
        length, _, flops = chains[current]
        match = FLOP_LINE.match(line)
        if match:
            expected = "inverting" if len(flops) % 2 == 0 else "true"
            if match.group(2) != expected:
                raise Unusable(f"{where}: stage {len(flops) + 1} reads {match.group(2)}, not {expected}")
            flops.append(unescape(match.group(1)))
            continue
        match = END_LINE.match(line)
        if match:
            if int(match.group(2)) != current:
                raise Unusable(f"{where}: chain {current} ends at scan_out[{match.group(2)}]")
            if len(flops) != length:
                raise Unusable(f"{where}: chain {current} lists {len(flops)} flops for length {length}")
            end_inverter = match.group(1) == "inverted back"
            chains[current][1] = (length % 2 == 1) != end_inverter
            current = None
            continue
        raise Unusable(f"{where}: unparsed line '{line}'")
    if current is not None:
        raise Unusable(f"{path}: chain {current} has no end line")
    if not chains:
        raise Unusable(f"{path}: no chains")
    return chains


# NETLISTS
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
INSTANCE_LINE = re.compile(r"^ ([A-Za-z_]\w*) +(\\\S+|[A-Za-z_]\w*) *\(", re.M)


class Netlist:
    def __init__(self, path, module):
        text = read_text(path)
        modules = re.findall(r"^module\s+(\w+)", text, re.M)
        if modules != [module]:
            raise Unusable(f"{path}: holds modules {modules}, not {module} alone")
        self.path = Path(path)
        self.module = module
        self.ports = {}
        for direction, high, low, name in PORT_LINE.findall(text):
            width = abs(int(high) - int(low)) + 1 if high else 1
            self.ports[name] = (direction, width)
        self.cells = {}
        for master, name in INSTANCE_LINE.findall(text):
            if master in ("input", "output", "inout", "wire", "module", "assign"):
                continue
            self.cells[name.lstrip("\\")] = master
        if not self.ports or not self.cells:
            raise Unusable(f"{path}: no ports or no cells")

    def masters(self):
        return set(self.cells.values())

    def check_flops(self, chains):
        for chain, (_, _, flops) in chains.items():
            for flop in flops:
                master = self.cells.get(flop)
                if master is None:
                    raise Unusable(f"{self.path}: chain {chain} flop {flop} is not in the netlist")
                if not master.startswith("SDFH"):
                    raise Unusable(f"{self.path}: chain {chain} flop {flop} is a {master}")


# CELL MODELS
def liberty_cells(text):
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        style = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", text[start:end])
        cells[name] = style.group(1) if style else None
    return cells


# The kit's ICG describes its latch by a statetable, which read_liberty does not model.
CLOCK_GATE_MODEL = """module {name} (input ENA, input SE, input CLK, output GCLK);
  reg enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def build_models(liberty, macro_liberty, work):
    standard = {}
    for path in liberty:
        standard.update(liberty_cells(read_text(path)))
    macros = {}
    for path in macro_liberty:
        for name in liberty_cells(read_text(path)):
            macros[name] = path
    gates = sorted(name for name, style in standard.items() if style)
    for name in gates:
        if standard[name] != "latch_posedge_precontrol":
            raise Unusable(f"clock gate {name} is {standard[name]}, which has no model here")

    models = work / "cells.v"
    macro_models = work / "macros.v"
    script = work / "cells.ys"
    commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    commands += [f"read_liberty -lib {path}" for path in macro_liberty]
    commands.append(f"write_verilog -noattr {models}")
    commands.append(f"write_verilog -noattr -blackboxes {macro_models}")
    script.write_text("\n".join(commands) + "\n")
    run(["yosys", "-q", "-l", str(work / "cells.log"), "-s", str(script)], "yosys", 600)
    written = set(re.findall(r"^module\s+(\w+)", models.read_text() + macro_models.read_text(), re.M))
    missing = sorted((set(standard) | set(macros)) - set(gates) - written)
    if missing:
        raise Unusable(f"read_liberty wrote no model for {', '.join(missing[:5])}")

    gate_models = work / "clock_gates.v"
    gate_models.write_text("\n".join(CLOCK_GATE_MODEL.format(name=name) for name in gates))
    return [models, macro_models, gate_models], written | set(gates)


# BENCH
def bench_text(top, pattern_length, cycles, pattern_file, sample_file):
    lines = ["module scan_shift_bench;", "  timeunit 1ns;", "  timeprecision 1ps;"]
    lines.append("  logic clk = 0;")
    width = top.ports["scan_in"][1]
    lines.append(f"  logic [{width - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    lines.append(f"  logic [{width - 1}:0] pattern [{pattern_length}];")
    lines.append("  integer samples;")
    lines.append("")
    connections = []
    for name, (direction, port_width) in sorted(top.ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction != "input":
            connections.append(f".{name}()")
        elif name in CLOCKS:
            connections.append(f".{name}(clk)")
        elif name in HELD_HIGH:
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({port_width}'d0)")
    lines.append(f"  {top.module} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append(f"    samples = $fopen(\"{sample_file}\", \"w\");")
    lines.append("    if (samples == 0) $fatal(1, \"cannot write the samples\");")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      $fdisplay(samples, \"%b\", scan_out);")
    lines.append(f"      scan_in = cycle < {pattern_length} ? pattern[cycle] : '0;")
    lines.append(f"      #{PERIOD_NS // 2} clk = 1;")
    lines.append(f"      #{PERIOD_NS // 2} clk = 0;")
    lines.append("    end")
    lines.append("    $fclose(samples);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(command, what, timeout, log=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Unusable(f"{what}: {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Unusable(f"{what}: timed out after {timeout} s")
    if log:
        Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise Unusable(f"{what} failed ({result.returncode}):\n{tail}")
    return result.stdout


# CHECK
def check(samples, pattern, expected, width):
    failures = 0
    for chain in sorted(expected):
        length, inverted = expected[chain]
        column = width - 1 - chain
        seen = [int(sample[column]) for sample in samples]
        sent = [int(word[column]) ^ int(inverted) for word in pattern]
        wrong = [index for index, bit in enumerate(sent) if seen[index + length] != bit]
        if not wrong:
            print(f"PASS chain {chain}: {len(sent)} bits out after {length} cycles")
            continue
        failures += 1
        found = [delay for delay in range(len(samples) - len(sent) + 1)
                 if seen[delay:delay + len(sent)] == sent]
        print(f"FAIL chain {chain}: {len(wrong)} of {len(sent)} bits wrong after {length} cycles, "
              f"first sent at cycle {wrong[0]}; pattern seen "
              + (f"after {found[0]} cycles" if found else "at no delay"))
    return failures


def simulate(name, top, expected, sources, work, threads):
    width = top.ports["scan_in"][1]
    if top.ports.get("scan_out", ("", 0))[1] != width:
        raise Unusable(f"{top.path}: scan_in and scan_out differ in width")
    if sorted(expected) != list(range(width)):
        raise Unusable(f"{name}: chains {sorted(expected)} for {width} scan ports")
    for port in REQUIRED_INPUTS:
        if top.ports.get(port, ("",))[0] != "input":
            raise Unusable(f"{top.path}: no input {port}")

    longest = max(length for length, _ in expected.values())
    pattern_length = longest + PATTERN_MARGIN
    cycles = pattern_length + longest + 1
    generator = random.Random(f"scan_shift {name}")
    pattern = ["".join(str(generator.getrandbits(1)) for _ in range(width)) for _ in range(pattern_length)]
    pattern_file = work / "pattern.mem"
    pattern_file.write_text("\n".join(pattern) + "\n")
    sample_file = work / "samples.txt"
    sample_file.unlink(missing_ok=True)

    bench = work / "scan_shift_bench.sv"
    bench.write_text(bench_text(top, pattern_length, cycles, pattern_file, sample_file))
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "scan_shift_bench", "--Mdir", str(build), "-j", str(threads),
               "-o", "scan_shift_bench", *[str(source) for source in sources], str(bench)]
    run(command, f"{name}: verilator", 3600, work / "verilator.log")
    run([str(build / "scan_shift_bench")], f"{name}: simulation", 1800, work / "simulation.log")

    samples = read_text(sample_file).split()
    if len(samples) != cycles or any(not re.fullmatch(f"[01]{{{width}}}", sample) for sample in samples):
        raise Unusable(f"{sample_file}: expected {cycles} samples of {width} bits")
    print(f"{name}: {width} chains shifted {cycles} cycles at {PERIOD_NS} ns, pattern of {pattern_length} bits")
    return check(samples, pattern, expected, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["rxfe_trib", "rxfe"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        sources, modelled = build_models(arguments.liberty, arguments.macro_liberty, work)
        top = Netlist(arguments.netlist, arguments.level)
        top_chains = read_chains(arguments.chains)
        top.check_flops(top_chains)
        netlists = [top]
        expected = {chain: (length, inverted) for chain, (length, inverted, _) in top_chains.items()}

        # Chains 0 to 7 of the top run through partition t on its chains 0 and 1.
        if arguments.level == "rxfe":
            if not arguments.partition_netlist or not arguments.partition_chains:
                raise Unusable("the top needs --partition-netlist and --partition-chains")
            partition = Netlist(arguments.partition_netlist, "rxfe_trib")
            partition_chains = read_chains(arguments.partition_chains)
            partition.check_flops(partition_chains)
            netlists.append(partition)
            instances = sorted(name for name, master in top.cells.items() if master == "rxfe_trib")
            per_partition = len(partition_chains)
            for index, instance in enumerate(instances):
                if instance != f"u_trib{index}":
                    raise Unusable(f"{top.path}: partition instance {instance} out of order")
                for chain, (length, inverted, _) in partition_chains.items():
                    passing = index * per_partition + chain
                    if passing in expected:
                        raise Unusable(f"{arguments.chains}: chain {passing} is also a partition chain")
                    expected[passing] = (length, inverted)

        for netlist in netlists:
            unknown = sorted(netlist.masters() - modelled - {"rxfe_trib"})
            if unknown:
                raise Unusable(f"{netlist.path}: no model for {', '.join(unknown[:5])}")
        failures = simulate(arguments.level, top, expected, sources + [netlist.path for netlist in netlists],
                            work, arguments.threads)
    except Unusable as error:
        print(f"FAIL {arguments.level}: {error}")
        return 1
    print(f"{arguments.level}: {len(expected) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
