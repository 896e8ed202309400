"""Compares two flattened netlists point by point and writes the new netlist's changed cones."""
import argparse
import gzip
import hashlib
import json
import re
import sys

sys.setrecursionlimit(100000)

# Cells that hold state or are hardened: their outputs start a cone and their inputs end one.
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram", "rxfe_trib")


def function(kind):
    """A cell's function, without its drive strength and threshold voltage"""
    return re.sub(r"x[0-9a-z]+_ASAP7_75t_[A-Z]+$", "", kind)


def liberty_functions(paths):
    """Each cell's output functions from Liberty, as Python expressions over its pins"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text):
            start = match.end()
            end = text.find("\n  cell", start)
            body = text[start:end if end > 0 else len(text)]
            for chunk in re.split(r"\bpin\s*\(", body)[1:]:
                name = re.match(r"\s*\"?(\w+)", chunk)
                found = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk)
                if name and found:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(match.group(1), {})[name.group(1)] = expression
    return functions


class Netlist:
    def __init__(self, path, top):
        with open(path) as stream:
            module = json.load(stream)["modules"][top]
        # Flattened names follow the database: hierarchy levels joined by /
        self.cells = {}
        for name, cell in module["cells"].items():
            if cell["type"] != "$scopeinfo":
                path = cell.get("attributes", {}).get("hdlname")
                self.cells[path.replace(" ", "/") if path else name] = cell
        self.ports = module["ports"]
        self.driver = {}
        self.loads = {}
        self.names = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    sys.exit(f"cone: {name} ({cell['type']}) pin {pin} has no direction")
                for index, bit in enumerate(bits):
                    if directions[pin] == "output":
                        if bit in self.driver:
                            sys.exit(f"cone: net bit {bit} has two drivers")
                        self.driver[bit] = ("cell", name, pin if len(bits) == 1 else f"{pin}[{index}]")
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.memo = {}

    def sequential(self, name):
        return self.cells[name]["type"].startswith(SEQUENTIAL)

    def inputs(self, name):
        cell = self.cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] != "output":
                for index, bit in enumerate(bits):
                    yield (pin if len(bits) == 1 else f"{pin}[{index}]"), bit

    def signature(self, bit):
        """A hash of the logic that drives a net bit, back to ports, constants and cell outputs
        that hold state. Gate names, drives and threshold voltages do not enter it, register
        and port names do."""
        if bit in ("0", "1", "x", "z"):
            return f"const {bit}"
        if bit in self.memo:
            return self.memo[bit]
        source = self.driver.get(bit)
        if source is None:
            text = "undriven"
        elif source[0] == "port":
            text = f"port {source[1]}[{source[2]}]"
        elif self.sequential(source[1]):
            text = f"state {source[1]} {source[2]}"
        else:
            self.memo[bit] = "loop"
            cell = self.cells[source[1]]
            parts = [f"{pin}={self.signature(net)}" for pin, net in self.inputs(source[1])]
            text = f"{function(cell['type'])}.{source[2]}(" + ",".join(parts) + ")"
            text = hashlib.sha256(text.encode()).hexdigest()
        self.memo[bit] = text
        return text

    def points(self):
        """Each output port bit and each input pin of a cell that holds state, with the bit
        that reaches it."""
        found = {}
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    found[("port", name, index)] = bit
        for name in self.cells:
            if self.sequential(name):
                for pin, bit in self.inputs(name):
                    found[("pin", name, pin)] = bit
        return found

    def evaluate(self, bit, leaves, functions, mask, values):
        """The net bit's value over all patterns of its leaves, bit-parallel in one integer"""
        if bit in ("0", "1"):
            return mask if bit == "1" else 0
        if bit in values:
            return values[bit]
        source = self.driver.get(bit)
        if source is None or source[0] == "port" or self.sequential(source[1]):
            key = ("port", source[1], source[2]) if source and source[0] == "port" else \
                ("state", source[1], source[2]) if source else ("undriven", bit)
            value = leaves[key]
        else:
            cell = self.cells[source[1]]
            expression = functions.get(cell["type"], {}).get(source[2])
            if expression is None:
                raise KeyError(f"no Liberty function for {cell['type']} {source[2]}")
            pins = {pin: self.evaluate(net, leaves, functions, mask, values) for pin, net in self.inputs(source[1])}
            value = eval(expression, {"__builtins__": {}}, pins) & mask
        values[bit] = value
        return value

    def leaves(self, bit, found):
        if bit in ("0", "1"):
            return
        source = self.driver.get(bit)
        if source is None:
            found.add(("undriven", bit))
        elif source[0] == "port":
            found.add(("port", source[1], source[2]))
        elif self.sequential(source[1]):
            found.add(("state", source[1], source[2]))
        else:
            for _, net in self.inputs(source[1]):
                self.leaves(net, found)

    def cone(self, bit, cells):
        """The combinational cells behind a net bit."""
        source = self.driver.get(bit) if bit not in ("0", "1", "x", "z") else None
        if source is None or source[0] == "port" or self.sequential(source[1]) or source[1] in cells:
            return
        cells.add(source[1])
        for _, net in self.inputs(source[1]):
            self.cone(net, cells)


def leaf(netlist, bit):
    if bit in ("0", "1"):
        return {"const": int(bit)}
    source = netlist.driver.get(bit)
    if source is None:
        sys.exit(f"cone: net {netlist.names.get(bit, bit)} has no driver")
    if source[0] == "port":
        return {"port": source[1], "bit": source[2]}
    return {"instance": source[1], "pin": source[2]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="flattened JSON of the released synthesis")
    parser.add_argument("--new", required=True, help="flattened JSON of the patched RTL's synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="for the cells' functions")
    args = parser.parse_args()

    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    old_state = {name for name in old.cells if old.sequential(name)}
    new_state = {name for name in new.cells if new.sequential(name)}
    if old_state != new_state:
        sys.exit(f"cone: the patch adds {sorted(new_state - old_state)[:8]} and removes "
                 f"{sorted(old_state - new_state)[:8]}; only combinational changes are supported")
    if old.ports.keys() != new.ports.keys():
        sys.exit("cone: the ports differ")

    old_points = old.points()
    new_points = new.points()
    different = sorted((key for key, bit in new_points.items()
                        if old.signature(old_points[key]) != new.signature(bit)), key=str)

    # A point whose logic differs only in structure keeps the database's cells. Both sides are
    # evaluated over every pattern of their leaves where there are at most 20 of them; a point
    # with more leaves counts as changed.
    functions = liberty_functions(args.liberty)
    changed = []
    for key in different:
        found = set()
        old.leaves(old_points[key], found)
        new.leaves(new_points[key], found)
        found = sorted(found, key=str)
        if len(found) > 20:
            changed.append(key)
            print(f"cone: {key} has {len(found)} leaves, taken as changed")
            continue
        width = 1 << len(found)
        mask = (1 << width) - 1
        patterns = {}
        for index, name in enumerate(found):
            block = (1 << (1 << index)) - 1
            pattern = 0
            for start in range(1 << index, width, 2 << index):
                pattern |= block << start
            patterns[name] = pattern
        same = old.evaluate(old_points[key], patterns, functions, mask, {}) == \
            new.evaluate(new_points[key], patterns, functions, mask, {})
        if same:
            print(f"cone: {key} differs in structure only, kept")
        else:
            changed.append(key)
    print(f"cone: {len(changed)} of {len(new_points)} points changed")

    # The changed points' cones in the new netlist, with their leaves and internal nets
    cells = set()
    for key in changed:
        new.cone(new_points[key], cells)
    internal = {}
    for name in sorted(cells):
        for pin, bit in new.cells[name]["connections"].items():
            if new.cells[name]["port_directions"][pin] == "output":
                internal[bit[0]] = f"net{len(internal)}"

    def reference(bit):
        return {"net": internal[bit]} if bit in internal else leaf(new, bit)

    patch = {"points": [], "cells": []}
    for key in changed:
        bit = new_points[key]
        point = {"port": key[1], "bit": key[2]} if key[0] == "port" else {"instance": key[1], "pin": key[2]}
        patch["points"].append({"point": point, "source": reference(bit)})
    for name in sorted(cells):
        cell = new.cells[name]
        pins = {}
        for pin, bits in cell["connections"].items():
            pins[pin] = {"net": internal[bits[0]]} if cell["port_directions"][pin] == "output" \
                else reference(bits[0])
        patch["cells"].append({"name": name, "type": cell["type"], "pins": pins})
    with open(args.out, "w") as stream:
        json.dump(patch, stream, indent=1)
    for entry in patch["points"]:
        print(f"cone: point {entry['point']} from {entry['source']}")
    types = {}
    for cell in patch["cells"]:
        types[cell["type"]] = types.get(cell["type"], 0) + 1
    print(f"cone: {len(patch['cells'])} cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(types.items())))


main()
