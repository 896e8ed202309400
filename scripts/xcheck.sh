#!/bin/bash
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
top_netlist="${1:-$root/build/rxfe/results/asap7/rxfe/base/1_2_yosys.v}"
partition_netlist="${2:-$root/build/rxfe_trib/results/asap7/rxfe_trib/base/1_2_yosys.v}"
out="${XCHECK_OUT:-$root/build/xcheck}"
cell_dir="$flow_home/platforms/asap7/verilog/stdcell"

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# INPUTS
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$top_netlist" "$partition_netlist" "$root/tb/xcheck_tb.sv" "$root/rtl/rxfe_pkg.sv" \
    "$root"/rtl/macro/fakeram7_256x32.sv "$root"/rtl/macro/fakeram7_64x28.sv "$root"/rtl/macro/fakeram_256x64.sv; do
  [ -s "$file" ] || fail "missing $file"
done
cell_models=("$cell_dir"/asap7sc7p5t_*_RVT_*.v)
[ -s "${cell_models[0]}" ] || fail "no RVT cell models in $cell_dir"
grep -q "^module rxfe_trib *(" "$partition_netlist" || fail "$partition_netlist has no module rxfe_trib"
grep -q "^ *rxfe_trib u_trib0 " "$top_netlist" || fail "$top_netlist does not place rxfe_trib as u_trib0"

mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/sim.log"

# CELLS OF THE OTHER THRESHOLDS
# The kit has Verilog only for RVT, so every LVT and SLVT cell of the netlists becomes a
# wrapper around its RVT twin. Flip-flops also get 10 ps from clock to output. An ICG
# output rises a few delta cycles after its clock, and without the delay a flop behind it
# could sample data that the same edge has already changed.
python3 - "$out/cells_vt.v" "$top_netlist" "$partition_netlist" -- "${cell_models[@]}" << 'EOF' || fail "cell wrappers not generated"
import re
import sys

arguments = sys.argv[1:]
split = arguments.index("--")
target, netlists, models = arguments[0], arguments[1:split], arguments[split + 1:]

used = set()
for netlist in netlists:
    used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", open(netlist).read(), re.M))

ports = {}
for model in models:
    for name, body in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*\(.*?\);(.*?)^endmodule", open(model).read(), re.M | re.S):
        ports[name] = re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M)

lines = ["`timescale 1ns/1ps", ""]
missing = []
for cell in sorted(used):
    name, vt = re.match(r"(\w+)_ASAP7_75t_(L|SL)$", cell).groups()
    if name not in ports:
        missing.append(cell)
        continue
    names = [(direction, port.strip()) for direction, group in ports[name] for port in group.split(",")]
    flop = name.startswith(("DFF", "SDF", "DHL", "DLL"))
    lines.append(f"module {cell} ({', '.join(port for _, port in names)});")
    for direction, port in names:
        lines.append(f"  {direction} {port};")
    connections = []
    for direction, port in names:
        if flop and direction == "output":
            lines.append(f"  wire {port}_cell;")
            lines.append(f"  assign #0.01 {port} = {port}_cell;")
            connections.append(f".{port}({port}_cell)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {name}_ASAP7_75t_R twin ({', '.join(connections)});")
    lines.append("endmodule")
    lines.append("")

if missing:
    sys.exit("no RVT model for " + " ".join(missing))
open(target, "w").write("\n".join(lines))
print(f"{len(used)} LVT and SLVT cells wrapped")
EOF

# COMPILE
# The kit's models carry edge-sensitive ifnone paths that Icarus does not support and
# drops with a warning, so those lines are filtered from the log.
iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" \
  "$root/rtl/rxfe_pkg.sv" \
  "$root/tb/xcheck_tb.sv" \
  "$top_netlist" "$partition_netlist" \
  "$root"/rtl/macro/fakeram7_256x32.sv "$root"/rtl/macro/fakeram7_64x28.sv "$root"/rtl/macro/fakeram_256x64.sv \
  "${cell_models[@]}" "$out/cells_vt.v" > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$out/compile.log"
[ $status -eq 0 ] && [ -s "$out/xcheck.vvp" ] || fail "compile error"

# RUN
timeout 600 vvp -n "$out/xcheck.vvp" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "simulator exit status $status"
[ "$(grep -c '^XCHECK ' "$out/sim.log")" -eq 1 ] || fail "no single result line in $out/sim.log"
grep -q "^XCHECK PASS$" "$out/sim.log" || exit 1
