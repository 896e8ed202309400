"""Power-virus window of the workload run, for [power] from_ns and to_ns of both sign-off configurations.

The workload case streams full-scale samples with in_valid high on every cycle; before the
stream come reset and APB group 0, after it idle cycles and APB group 1. The window runs from
the drive point of the first stream word to the drive point of the first idle cycle after
the last one, as the bench (tb/rxfe_tb.sv, RTL) drives them in Verilator. A probe module above
the bench records the times, so the bench is not changed. With --check, the [power] window of
each configuration named must equal the simulated one to the picosecond.
"""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PROBE_MODULE = """module window_probe;
  rxfe_tb rxfe_tb ();
  realtime first_rise = -1.0;
  realtime last_fall = -1.0;
  int rises = 0;
  int cycles = 0;
  always @(posedge rxfe_tb.clk)
    if (rxfe_tb.in_valid === 1'b1)
      cycles++;
  always @(rxfe_tb.in_valid)
    if (rxfe_tb.in_valid === 1'b1) begin
      if (rises == 0)
        first_rise = $realtime;
      rises++;
    end else if (rises > 0) begin
      last_fall = $realtime;
    end
  final $display("WINDOW rises %0d cycles %0d from_ns %0.3f to_ns %0.3f", rises, cycles, first_rise, last_fall);
endmodule
"""


class Unusable(Exception):
    pass


def run(command, what, timeout, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        raise Unusable(f"{what}: {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Unusable(f"{what}: timed out after {timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise Unusable(f"{what} failed ({result.returncode}):\n{tail}")
    return result.stdout


def simulate(work, threads):
    design = json.loads((ROOT / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    probe = work / "window_probe.sv"
    probe.write_text(PROBE_MODULE)
    sources = [ROOT / name for name in design["files"] + design["bench"]["files"]] + [probe]
    for source in sources:
        if not source.is_file():
            raise Unusable(f"{source} is missing")
    build = work / "obj"
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "window_probe", "--Mdir", str(build), "-j", str(threads), "-o", "window_bench",
         *[str(source) for source in sources]], "verilator", 1800, work / "verilator.log")
    output = run([str(build / "window_bench"), "+test=workload", f"+period_ns={period_ns}"],
                 "workload run", 1800, work / "simulation.log")
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if "BENCH PASS" not in lines or "BENCH FAIL" in output:
        raise Unusable("the workload did not end with BENCH PASS:\n" + "\n".join(lines[-10:]))
    found = re.search(r"^WINDOW rises (\d+) cycles (\d+) from_ns ([0-9.]+) to_ns ([0-9.]+)$", output, re.M)
    if not found:
        raise Unusable(f"no WINDOW line in {work / 'simulation.log'}")
    rises, cycles, start, end = int(found[1]), int(found[2]), float(found[3]), float(found[4])
    stream = sum(1 for line in (ROOT / "tests/cases/workload.stim").read_text().splitlines() if line.strip())
    # One rise and one fall: in_valid stays high over the whole stream and nowhere else. The
    # bench's half period is rounded to the picosecond, so a cycle is 0.942 ns, within 0.1%.
    if rises != 1 or cycles != stream or abs((end - start) / cycles - period_ns) > 0.001 * period_ns:
        raise Unusable(f"in_valid rose {rises} times and was high on {cycles} clock edges over "
                       f"{end - start:.3f} ns, not one stretch of the {stream} stream words")
    return start, end, cycles


def configured_window(path):
    text = Path(path).read_text()
    section = re.search(r"^\[power\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not section:
        raise Unusable(f"{path}: no [power] section")
    values = {}
    for key in ("from_ns", "to_ns"):
        found = re.search(rf"^{key}\s*=\s*([0-9.]+)\s*(#.*)?$", section[1], re.M)
        if not found:
            raise Unusable(f"{path}: [power] has no numeric {key}")
        values[key] = float(found[1])
    return values["from_ns"], values["to_ns"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--check", nargs="*", default=[], help="sign-off configurations whose window must match")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        start, end, cycles = simulate(work, args.threads)
        print(f"workload-window: from_ns = {start:.3f}, to_ns = {end:.3f} ({cycles} cycles, {end - start:.3f} ns)")
        failed = 0
        for path in args.check:
            configured = configured_window(ROOT / path)
            if abs(configured[0] - start) > 0.0005 or abs(configured[1] - end) > 0.0005:
                print(f"FAIL {path}: [power] window {configured[0]:.3f} to {configured[1]:.3f} ns, "
                      f"the stream {start:.3f} to {end:.3f} ns")
                failed += 1
            else:
                print(f"PASS {path}: [power] window equals the stream")
    except (Unusable, OSError, ValueError, KeyError) as error:
        print(f"workload-window: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
