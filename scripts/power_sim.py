"""Activity of the power workload on a gate-level netlist, as SAIF, for power estimates in OpenROAD.

The bench (tb/rxfe_tb.sv) runs its workload ('+test=workload') in Verilator, as sign-off's
power check does, with the level's netlist in place of its RTL: for the partition, u_trib0
takes the partition netlist (renamed rxfe_trib_power in a copy) and the rest of the top stays
RTL, so the activity is read under the scope power_top/rxfe_tb/dut/u_trib0; for the top, the top netlist
with the partitions' RTL in each u_trib instance, which gives the same activity at their ports. Cells come from Liberty
(no delay), the SRAMs from their models in rtl/macro, the clock gates from the model that
scan_shift.py uses. A wrapper module above the bench starts the SAIF dump, so the bench itself
is not changed.

Only the power-virus window of the sign-off configuration counts (its [power] from_ns and
to_ns), as in sign-off: the run stops once at each end of the window, and each stop must come
with no error printed before it. The checks of the bench after the window are not run. Sign-off's
own activity is its own; this one is an estimate that is read before the final
netlist exists (at global route), and each record says how far it lay from sign-off's figure.
"""
import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Unusable, build_models, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# A wrapper above the bench starts the SAIF dump, so that the bench itself is not changed.
# Verilator's SAIF counts from time 0 whatever $dumpvars or $dumpoff say, so a window is the
# difference of two runs that stop at its ends (+saif_end_ns).
DUMP_MODULE = """module power_top;
  rxfe_tb rxfe_tb ();
  real end_ns;
  initial begin
    $dumpfile("{saif}");
    $dumpvars;
    if ($value$plusargs("saif_end_ns=%f", end_ns)) begin
      #(end_ns);
      $display("SAIF END");
      $finish;
    end
  end
endmodule
"""


def module_names(path):
    return re.findall(r"^module\s+(\w+)", Path(path).read_text(errors="replace"), re.M)


NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)")


def read_saif(saif, scope):
    """The duration and, for every net of the cells directly under scope (a/b/c), the times at
    0 and 1 and the transitions, keyed by (instance, port), the scope's own nets under an empty
    instance name."""
    path = scope.split("/")
    blocks, stack, duration, nets = [], [], None, {}
    for number, line in enumerate(saif.read_text().splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("//"):
            continue
        if stripped.startswith("(DURATION "):
            duration = int(stripped.split()[1].rstrip(")"))
        elif stripped.startswith("(INSTANCE "):
            blocks.append("INSTANCE")
            stack.append(stripped.split(None, 1)[1])
        elif stripped in ("(NET", "(SAIFILE", "(PORT"):
            blocks.append(stripped[1:])
        elif set(stripped) == {")"}:
            for _ in stripped:
                if not blocks:
                    raise Unusable(f"{saif}:{number}: unbalanced ')'")
                if blocks.pop() == "INSTANCE":
                    stack.pop()
        elif stripped.startswith("(") and stripped.count("(") == stripped.count(")") and not NET_LINE.match(stripped):
            continue  # a header entry: SAIFVERSION, DIRECTION, PROGRAM_NAME, DIVIDER, TIMESCALE
        else:
            match = NET_LINE.match(stripped)
            if not match or not blocks or blocks[-1] not in ("NET", "PORT"):
                raise Unusable(f"{saif}:{number}: unparsed line '{stripped[:80]}'")
            if stack[:len(path)] != path or len(stack) > len(path) + 1:
                continue
            name, (t0, t1, _, toggles) = match.group(1), map(int, match.group(2, 3, 4, 5))
            instance = stack[len(path)] if len(stack) == len(path) + 1 else ""
            if duration is None:
                raise Unusable(f"{saif}: no DURATION before the first net")
            nets[(instance, name.replace(chr(92), ""))] = (t0, t1, toggles)
    if blocks:
        raise Unusable(f"{saif}: ends inside {blocks[-1]}")
    if not nets:
        raise Unusable(f"{saif}: no nets under {scope}")
    return duration, nets


def pin_activity(start, end, period_ps, out):
    """Writes the activity between two SAIF readings (start None for time 0) as TSV lines
    'instance, port, transitions per clock period, duty'. OpenSTA's SAIF reader refuses names
    with '/', which the flat netlist's names hold, so scripts/power_report.tcl sets these on
    the pins itself."""
    duration, nets = end
    if start is not None:
        duration -= start[0]
        if duration <= 0 or set(start[1]) != set(nets):
            raise Unusable("the two SAIF readings of the window hold different nets or no time between them")
    rows = []
    for key, (t0, t1, toggles) in nets.items():
        if start is not None:
            t0, t1, toggles = t0 - start[1][key][0], t1 - start[1][key][1], toggles - start[1][key][2]
        duty = t1 / (t0 + t1) if t0 + t1 else 0.0
        rows.append(f"{key[0]}\t{key[1]}\t{toggles * period_ps / duration:.6g}\t{duty:.4f}")
    out.write_text("instance\tport\tactivity\tduty\n" + "\n".join(rows) + "\n")
    return len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["rxfe_trib", "rxfe"], required=True)
    parser.add_argument("--netlist", required=True, help="the level's gate-level netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--scope", help="default: power_top/rxfe_tb/dut/u_trib0 for the partition, power_top/rxfe_tb/dut for the top")
    parser.add_argument("--window", help="sign-off configuration whose [power] from_ns and to_ns bound the activity; "
                        "default: signoff/rxfe_trib.toml for the partition, signoff/rxfe_setup.toml for the top")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    saif = work / "activity.saif"
    saif.unlink(missing_ok=True)
    try:
        design = json.loads((ROOT / "design.json").read_text())
        period_ns = design["clocks"][0]["period_ns"]
        models, _ = build_models(args.liberty, args.macro_liberty, work)
        # The SRAMs take their models from rtl/macro, not Liberty's black boxes.
        models = [model for model in models if model.name != "macros.v"]
        macro_models = [ROOT / name for name in design["bench"]["files"] if name.startswith("rtl/macro/")]
        bench = [ROOT / name for name in design["bench"]["files"] if name.startswith("tb/")]
        if args.level == "rxfe_trib":
            if module_names(args.netlist) != ["rxfe_trib"]:
                raise Unusable(f"{args.netlist}: holds {module_names(args.netlist)}, not rxfe_trib alone")
            netlist = work / "rxfe_trib_power.v"
            netlist.write_text(re.sub(r"^module\s+rxfe_trib\b", "module rxfe_trib_power",
                                      Path(args.netlist).read_text(), count=1, flags=re.M))
            top_text = (ROOT / "rtl/rxfe.sv").read_text()
            if top_text.count("rxfe_trib u_trib0 (") != 1:
                raise Unusable("rtl/rxfe.sv: no single 'rxfe_trib u_trib0 (' to replace")
            top = work / "rxfe_power.sv"
            top.write_text(top_text.replace("rxfe_trib u_trib0 (", "rxfe_trib_power u_trib0 ("))
            rtl = [top if name == "rtl/rxfe.sv" else ROOT / name for name in design["files"]]
            netlists = [netlist]
        else:
            if module_names(args.netlist) != ["rxfe"]:
                raise Unusable(f"{args.netlist}: holds {module_names(args.netlist)}, not rxfe alone")
            rtl = [ROOT / name for name in design["files"] if name != "rtl/rxfe.sv"]
            netlists = [Path(args.netlist)]
        dump = work / "power_dump.sv"
        dump.write_text(DUMP_MODULE.format(saif=saif))
        sources = [*models, *macro_models, *rtl, *netlists, *bench, dump]
        for source in sources:
            if not Path(source).is_file():
                raise Unusable(f"{source} is missing")
        build = work / "obj"
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--trace-saif", "--trace-underscore", "--top-module", "power_top",
                   "--Mdir", str(build), "-j", str(args.threads), "-o", "power_bench",
                   # With SAIF tracing on the top's netlist, Verilator 5.046 stops with an internal
                   # error in V3Localize ("AstVarRef not under function"); without its
                   # optimizations (-O0) it builds; the C++ is then compiled with light optimization,
                   # which keeps the build near 20 minutes.
                   *(["-O0", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] if args.level == "rxfe" else []),
                   *[str(source) for source in sources]]
        window = ROOT / (args.window or ("signoff/rxfe_trib.toml" if args.level == "rxfe_trib" else "signoff/rxfe_setup.toml"))
        power = tomllib.loads(window.read_text()).get("power", {})
        if not isinstance(power.get("from_ns"), float) or not isinstance(power.get("to_ns"), float):
            raise Unusable(f"{window}: [power] has no from_ns and to_ns in ns")
        run(command, "verilator", 5400, work / "verilator.log")
        plusargs = args.plusargs.split() + [f"+period_ns={period_ns}"]
        readings = {}
        for tag, end in (("start", power["from_ns"]), ("end", power["to_ns"])):
            output = subprocess.run([str(build / "power_bench"), *plusargs, f"+saif_end_ns={end}"],
                                    cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=7200).stdout
            (work / f"simulation_{tag}.log").write_text(output)
            # Verilator's own report ('- ...' lines) follows the bench's last line.
            lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
            if "BENCH FAIL" in output or " ERROR " in output or "SAIF END" not in lines[-1:]:
                tail = "\n".join(lines[-10:])
                raise Unusable(f"the workload failed or ended before {end} ns:\n{tail}")
            if not saif.is_file() or saif.stat().st_size == 0:
                raise Unusable(f"{saif} was not written")
            readings[tag] = saif.rename(work / f"activity_{tag}.saif")
        scope = args.scope or ("power_top/rxfe_tb/dut/u_trib0" if args.level == "rxfe_trib" else "power_top/rxfe_tb/dut")
        pins = pin_activity(read_saif(readings["start"], scope), read_saif(readings["end"], scope),
                            period_ns * 1000, work / "pins.tsv")
    except (Unusable, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        print(f"power-sim: {error}")
        return 1
    print(f"power-sim: {args.level}: no error to the window's end, activity of {pins} nets under {scope} from "
          f"{power['from_ns']} to {power['to_ns']} ns in {work / 'pins.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
