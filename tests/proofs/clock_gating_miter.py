import json
import re
import sys
from pathlib import Path

REGISTER_CELLS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def read_netlist(path, module):
    design = json.loads(Path(path).read_text())["modules"][module]
    ports = {name: (port["direction"], len(port["bits"])) for name, port in design["ports"].items()}
    register_bits = set()
    for cell in design["cells"].values():
        if cell["type"] in REGISTER_CELLS:
            register_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    registers = {}
    for name, net in design["netnames"].items():
        if net.get("hide_name") or name.startswith("$"):
            continue
        if all(isinstance(bit, int) and bit in register_bits for bit in net["bits"]):
            registers[name] = len(net["bits"])
    return ports, registers


def main():
    module, old_json, new_json, folder = sys.argv[1:5]
    old_ports, old_registers = read_netlist(old_json, module)
    new_ports, new_registers = read_netlist(new_json, module)
    folder = Path(folder)

    # SAME PORTS AND REGISTERS
    # The new copy may only add inputs, which are the test enables of its clock gates.
    added = sorted(set(new_ports) - set(old_ports))
    if set(old_ports) - set(new_ports) or any(old_ports[name] != new_ports[name] for name in old_ports):
        sys.exit(f"{module}: ports differ from the old copy")
    if any(new_ports[name][0] != "input" for name in added):
        sys.exit(f"{module}: new outputs {added}")
    if old_registers != new_registers:
        changed = sorted(set(old_registers.items()) ^ set(new_registers.items()))
        sys.exit(f"{module}: registers differ from the old copy: {changed}")

    (folder / "added_inputs.txt").write_text("".join(f"{name} {new_ports[name][1]}\n" for name in added))

    # MITER
    # Both copies read the same inputs. Their registers start equal, which the
    # state after a reset is, and stay equal with the outputs in every cycle.
    plain = sorted(name for name in new_registers if re.fullmatch(r"[A-Za-z_][\w\[\].]*", name))
    inputs = [name for name in new_ports if new_ports[name][0] == "input"]
    outputs = [name for name in new_ports if new_ports[name][0] == "output"]
    lines = [f"module {module}_miter ("]
    lines.append(",\n".join(f"  input logic [{new_ports[name][1] - 1}:0] {name}" for name in inputs))
    lines.append(");")
    lines.append("")
    for name in outputs:
        lines.append(f"  logic [{new_ports[name][1] - 1}:0] {name}_a, {name}_b;")
    lines.append("")
    for copy, suffix, ports in ((f"{module}_old", "a", old_ports), (module, "b", new_ports)):
        connections = [f"    .{name} ({name})" for name in inputs if name in ports]
        connections += [f"    .{name} ({name}_{suffix})" for name in outputs]
        lines.append(f"  {copy} {suffix} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines.append("  logic same_registers;")
    lines.append("  logic same_outputs;")
    lines.append("")
    lines.append("  assign same_registers = " + "\n      && ".join(f"a.{name} == b.{name}" for name in plain) + ";")
    lines.append("  assign same_outputs = " + "\n      && ".join(f"{name}_a == {name}_b" for name in outputs) + ";")
    lines.append("")
    clocks = [name for name in ("clk", "pclk") if name in inputs]
    lines.append("  logic started;")
    for clock in clocks:
        lines.append(f"  logic started_{clock} = 1'b0;")
    lines.append("")
    lines.append("  assign started = " + " | ".join(f"started_{clock}" for clock in clocks) + ";")
    for clock in clocks:
        lines.append("")
        lines.append(f"  always_ff @(posedge {clock})")
        lines.append(f"    started_{clock} <= 1'b1;")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    if (!started)")
    lines.append("      assume (same_registers);")
    lines.append("    else")
    lines.append("      assert (same_registers);")
    lines.append("    assert (same_outputs);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    (folder / f"{module}_miter.sv").write_text("\n".join(lines) + "\n")
    print(f"{module}: {len(new_registers)} registers, {sum(new_registers.values())} bits, added inputs {added}")


if __name__ == "__main__":
    main()
