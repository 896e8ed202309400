import argparse
import gzip
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

# Cells that hold state or are hardened: their outputs start a cone and their inputs end one.
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram", "rxfe_trib")

# Functions whose inputs can be exchanged freely, and buffers, which carry their input
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)[0-9]$")
BUFFER = re.compile(r"^(BUF|HB[0-9])$")


def function(kind):
    """A cell's function, without its drive strength and threshold voltage"""
    return re.sub(r"x[0-9a-z]+(_ASAP7_75t_[A-Z]+)?$", "", kind)


def signature_text(kind, pin, inputs):
    """The hash of a gate's output over the hashes of its inputs (pin, hash pairs)"""
    if SYMMETRIC.match(kind):
        parts = sorted(f"={value}" for _, value in inputs)
    else:
        parts = [f"{name}={value}" for name, value in sorted(inputs)]
    text = f"{kind}.{pin}(" + ",".join(parts) + ")"
    return hashlib.sha256(text.encode()).hexdigest()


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
    def __init__(self, path, top, functions):
        with open(path) as stream:
            module = json.load(stream)["modules"][top]
        self.functions = functions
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
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    sys.exit(f"cone: {name} ({cell['type']}) pin {pin} has no direction")
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if directions[pin] == "output":
                        if bit in self.driver:
                            sys.exit(f"cone: net bit {bit} has two drivers")
                        self.driver[bit] = ("cell", name, label)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, label))
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.memo = {}
        self.simulated = {}
        self.leaf_memo = {}

    def sequential(self, name):
        return self.cells[name]["type"].startswith(SEQUENTIAL)

    def gate(self, bit):
        """The combinational cell that drives a net bit, or None"""
        source = self.driver.get(bit) if bit not in ("0", "1", "x", "z") else None
        if source is None or source[0] == "port" or self.sequential(source[1]):
            return None
        return source

    def through(self, bit):
        """The net in front of any buffers that drive a net bit"""
        while True:
            source = self.gate(bit)
            if source is None or not BUFFER.match(function(self.cells[source[1]]["type"])):
                return bit
            bit = self.cells[source[1]]["connections"]["A"][0]

    def tree_loads(self, bit):
        """The loads of a net bit, through buffers"""
        found = set()
        for load in self.loads.get(bit, []):
            cell = self.cells.get(load[1]) if load[0] == "cell" else None
            if cell and BUFFER.match(function(cell["type"])) and not self.sequential(load[1]):
                found |= self.tree_loads(cell["connections"]["Y"][0])
            else:
                found.add(load)
        return found

    def inputs(self, name):
        cell = self.cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] != "output":
                for index, bit in enumerate(bits):
                    yield (pin if len(bits) == 1 else f"{pin}[{index}]"), bit

    def leaf_key(self, bit):
        """The name of a net bit that starts a cone, alike in both netlists, or None"""
        if bit in ("0", "1", "x", "z"):
            return None
        source = self.driver.get(bit)
        if source is None:
            return ("undriven", self.names.get(bit, str(bit)))
        if source[0] == "port":
            return ("port", source[1], source[2])
        if self.sequential(source[1]):
            return ("state", source[1], source[2])
        return None

    def expression(self, name, pin):
        kind = self.cells[name]["type"]
        expression = self.functions.get(kind, {}).get(pin)
        if expression is None:
            sys.exit(f"cone: no Liberty function for {kind} {pin}")
        return expression

    def signature(self, bit):
        """A hash of the logic that drives a net bit, back to ports, constants and cell outputs
        that hold state. Gate names, drives, threshold voltages and buffers do not enter it,
        register and port names do."""
        if bit in ("0", "1", "x", "z"):
            return f"const {bit}"
        if bit in self.memo:
            return self.memo[bit]
        key = self.leaf_key(bit)
        source = self.driver.get(bit)
        if key:
            text = " ".join(str(item) for item in key)
        elif BUFFER.match(function(self.cells[source[1]]["type"])):
            self.memo[bit] = "loop"
            text = self.signature(self.cells[source[1]]["connections"]["A"][0])
        else:
            self.memo[bit] = "loop"
            cell = self.cells[source[1]]
            inputs = [(pin, self.signature(net)) for pin, net in self.inputs(source[1])]
            text = signature_text(function(cell["type"]), source[2], inputs)
        self.memo[bit] = text
        return text

    def simulate(self, bit):
        """The net bit's value on the shared random patterns of the leaves"""
        if bit in ("0", "1", "x", "z"):
            return SIMULATION_MASK if bit == "1" else 0
        if bit in self.simulated:
            return self.simulated[bit]
        key = self.leaf_key(bit)
        if key:
            value = random_pattern(key)
        else:
            self.simulated[bit] = 0
            source = self.driver[bit]
            pins = {pin: self.simulate(net) for pin, net in self.inputs(source[1])}
            value = evaluate_expression(self.expression(source[1], source[2]), pins, SIMULATION_MASK)
        self.simulated[bit] = value
        return value

    def evaluate(self, bit, leaves, mask, values):
        """The net bit's value over all patterns of its leaves, bit-parallel in one integer"""
        if bit in ("0", "1", "x", "z"):
            return mask if bit == "1" else 0
        if bit in values:
            return values[bit]
        key = self.leaf_key(bit)
        if key:
            value = leaves[key]
        else:
            source = self.driver[bit]
            pins = {pin: self.evaluate(net, leaves, mask, values) for pin, net in self.inputs(source[1])}
            value = evaluate_expression(self.expression(source[1], source[2]), pins, mask)
        values[bit] = value
        return value

    def leaves(self, bit):
        if bit in self.leaf_memo:
            return self.leaf_memo[bit]
        key = self.leaf_key(bit)
        if bit in ("0", "1", "x", "z"):
            found = frozenset()
        elif key:
            found = frozenset([key])
        else:
            self.leaf_memo[bit] = frozenset()
            found = frozenset()
            for _, net in self.inputs(self.driver[bit][1]):
                found |= self.leaves(net)
        self.leaf_memo[bit] = found
        return found

    def cone(self, bit, cells):
        """The combinational cells behind a net bit"""
        source = self.gate(bit)
        if source is None or source[1] in cells:
            return
        cells.add(source[1])
        for _, net in self.inputs(source[1]):
            self.cone(net, cells)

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
                    found[("cell", name, pin)] = bit
        return found


# SIMULATION
# Every leaf gets the same random patterns in both netlists, drawn from its name. Nets with
# equal patterns are candidates for equality, which an exact check then decides: every
# pattern of at most EXACT_LEAVES leaves, or else a SAT proof in Yosys.
SIMULATION_BITS = 1024
SIMULATION_MASK = (1 << SIMULATION_BITS) - 1
EXACT_LEAVES = 16
COMPILED = {}


def random_pattern(key):
    seed = repr(key).encode()
    data = b"".join(hashlib.sha256(seed + bytes([index])).digest() for index in range(SIMULATION_BITS // 256))
    return int.from_bytes(data, "little")


def evaluate_expression(expression, pins, mask):
    if expression not in COMPILED:
        COMPILED[expression] = compile(expression, "liberty", "eval")
    return eval(COMPILED[expression], {"__builtins__": {}}, pins) & mask


def patterns_for(names):
    """Bit-parallel patterns of every combination of the named leaves"""
    width = 1 << len(names)
    patterns = {}
    for index, name in enumerate(names):
        block = (1 << (1 << index)) - 1
        pattern = 0
        for start in range(1 << index, width, 2 << index):
            pattern |= block << start
        patterns[name] = pattern
    return patterns, (1 << width) - 1


# DECOMPOSITIONS
# Each synthesized function in terms of the spare kinds. An entry is a tree of
# (function, input, ...) tuples over the cell's pin names. AND and OR of more than two
# inputs are built by build_tree, which pairs inputs so that a pair the released netlist
# already computes is reused.
def tree(kind, pins):
    return ("tree", kind, tuple(pins))


DECOMPOSITIONS = {
    "BUF": "A",
    "HB1": "A", "HB2": "A", "HB3": "A", "HB4": "A",
    "INV": ("INV", "A"), "CKINVDC": ("INV", "A"),
    "AND2": ("AND2", "A", "B"),
    "OR2": ("OR2", "A", "B"),
    "NAND2": ("NAND2", "A", "B"),
    "NOR2": ("NOR2", "A", "B"),
    "XOR2": ("XOR2", "A", "B"),
    "XNOR2": ("INV", ("XOR2", "A", "B")),
    "AND3": tree("AND2", "ABC"), "AND4": tree("AND2", "ABCD"), "AND5": tree("AND2", "ABCDE"),
    "OR3": tree("OR2", "ABC"), "OR4": tree("OR2", "ABCD"), "OR5": tree("OR2", "ABCDE"),
    "NAND3": ("INV", tree("AND2", "ABC")), "NAND4": ("INV", tree("AND2", "ABCD")),
    "NAND5": ("INV", tree("AND2", "ABCDE")),
    "NOR3": ("INV", tree("OR2", "ABC")), "NOR4": ("INV", tree("OR2", "ABCD")),
    "NOR5": ("INV", tree("OR2", "ABCDE")),
    "AO21": ("AO21", "A1", "A2", "B"),
    "AOI21": ("INV", ("AO21", "A1", "A2", "B")),
    "OA21": ("OA21", "A1", "A2", "B"),
    "OAI21": ("INV", ("OA21", "A1", "A2", "B")),
    "AO22": ("AO22", "A1", "A2", "B1", "B2"),
    "AOI22": ("INV", ("AO22", "A1", "A2", "B1", "B2")),
    "OA22": ("AND2", ("OR2", "A1", "A2"), ("OR2", "B1", "B2")),
    "OAI22": ("NAND2", ("OR2", "A1", "A2"), ("OR2", "B1", "B2")),
    "AO211": ("OR2", ("AO21", "A1", "A2", "B"), "C"),
    "AOI211": ("NOR2", ("AO21", "A1", "A2", "B"), "C"),
    "OA211": ("AND2", ("OA21", "A1", "A2", "B"), "C"),
    "OAI211": ("NAND2", ("OA21", "A1", "A2", "B"), "C"),
    "AO31": ("AO21", ("AND2", "A1", "A2"), "A3", "B"),
    "AOI31": ("INV", ("AO21", ("AND2", "A1", "A2"), "A3", "B")),
    "OA31": ("OA21", ("OR2", "A1", "A2"), "A3", "B1"),
    "OAI31": ("INV", ("OA21", ("OR2", "A1", "A2"), "A3", "B")),
    "AO32": ("AO22", ("AND2", "A1", "A2"), "A3", "B1", "B2"),
    "AOI32": ("INV", ("AO22", ("AND2", "A1", "A2"), "A3", "B1", "B2")),
    "AO33": ("AO22", ("AND2", "A1", "A2"), "A3", ("AND2", "B1", "B2"), "B3"),
    "AOI33": ("INV", ("AO22", ("AND2", "A1", "A2"), "A3", ("AND2", "B1", "B2"), "B3")),
    "AO221": ("OR2", ("AO22", "A1", "A2", "B1", "B2"), "C"),
    "AOI221": ("NOR2", ("AO22", "A1", "A2", "B1", "B2"), "C"),
    "AO222": ("AO21", "C1", "C2", ("AO22", "A1", "A2", "B1", "B2")),
    "AOI222": ("INV", ("AO21", "C1", "C2", ("AO22", "A1", "A2", "B1", "B2"))),
    "OA222": ("AND2", ("AND2", ("OR2", "A1", "A2"), ("OR2", "B1", "B2")), ("OR2", "C1", "C2")),
    "MAJ": ("AO21", "A", "B", ("AND2", "C", ("OR2", "A", "B"))),
}
DECOMPOSITIONS["OA221"] = ("AND2", DECOMPOSITIONS["OA22"], "C")

# The spare kinds' own pins, in the order that the tuples above give their inputs
PINS = {"INV": ["A"], "AND2": ["A", "B"], "OR2": ["A", "B"], "NAND2": ["A", "B"], "NOR2": ["A", "B"],
        "XOR2": ["A", "B"], "AO21": ["A1", "A2", "B"], "OA21": ["A1", "A2", "B"],
        "AO22": ["A1", "A2", "B1", "B2"]}
EVALUATE = {
    "INV": lambda mask, a: ~a & mask,
    "AND2": lambda mask, a, b: a & b,
    "OR2": lambda mask, a, b: a | b,
    "NAND2": lambda mask, a, b: ~(a & b) & mask,
    "NOR2": lambda mask, a, b: ~(a | b) & mask,
    "XOR2": lambda mask, a, b: a ^ b,
    "AO21": lambda mask, a1, a2, b: (a1 & a2) | b,
    "OA21": lambda mask, a1, a2, b: (a1 | a2) & b,
    "AO22": lambda mask, a1, a2, b1, b2: (a1 & a2) | (b1 & b2),
}
INVERSE = {"AND2": "NAND2", "NAND2": "AND2", "OR2": "NOR2", "NOR2": "OR2"}


def evaluate_tree(entry, values, mask):
    if isinstance(entry, str):
        return values[entry]
    if entry[0] == "tree":
        result = None
        for pin in entry[2]:
            value = values[pin]
            result = value if result is None else EVALUATE[entry[1]](mask, result, value)
        return result
    return EVALUATE[entry[0]](mask, *[evaluate_tree(item, values, mask) for item in entry[1:]])


def check_decompositions(functions):
    """Every decomposition that a library cell uses against the cell's Liberty function"""
    checked = set()
    for cell, outputs in sorted(functions.items()):
        kind = function(cell)
        if kind not in DECOMPOSITIONS or len(outputs) != 1 or kind in checked:
            continue
        expression = next(iter(outputs.values()))
        pins = sorted(set(re.findall(r"\b[A-Z][A-Z0-9]*\b", expression)))
        patterns, mask = patterns_for(pins)
        expected = eval(expression, {"__builtins__": {}}, patterns) & mask
        try:
            value = evaluate_tree(DECOMPOSITIONS[kind], patterns, mask)
        except KeyError as error:
            sys.exit(f"cone: the decomposition of {kind} names pin {error}, which {cell} lacks")
        if value != expected:
            sys.exit(f"cone: the decomposition of {kind} disagrees with {cell}'s function {expression}")
        checked.add(kind)
    return checked


class Patch:
    """New logic in the spare kinds. A reference is ("old", bit) for a net of the released
    netlist or ("gate", index) for a gate of the patch."""

    def __init__(self, old):
        self.old = old
        self.known = {}
        self.by_value = {}
        for bit in list(old.driver):
            if old.through(bit) == bit:
                self.known.setdefault(old.signature(bit), bit)
                self.by_value.setdefault(old.simulate(bit), []).append(bit)
        self.gates = []
        self.by_key = {}

    def signature(self, reference):
        if reference[0] == "old":
            return self.old.signature(reference[1])
        return self.gates[reference[1]]["signature"]

    def value(self, reference):
        if reference[0] == "old":
            return self.old.simulate(reference[1])
        return self.gates[reference[1]]["value"]

    def leaves(self, reference):
        if reference[0] == "old":
            return self.old.leaves(reference[1])
        return self.gates[reference[1]]["leaves"]

    def evaluate(self, reference, patterns, mask, values):
        if reference[0] == "old":
            return self.old.evaluate(reference[1], patterns, mask, values)
        gate = self.gates[reference[1]]
        return EVALUATE[gate["kind"]](mask, *[self.evaluate(item, patterns, mask, values) for item in gate["inputs"]])

    def existing(self, kind, inputs):
        """A net of the released netlist with the same function as the gate, checked over
        every pattern of its leaves"""
        value = EVALUATE[kind](SIMULATION_MASK, *[self.value(item) for item in inputs])
        leaves = frozenset().union(*[self.leaves(item) for item in inputs])
        for bit in self.by_value.get(value, []):
            found = sorted(leaves | self.old.leaves(bit), key=str)
            if len(found) > EXACT_LEAVES:
                continue
            patterns, mask = patterns_for(found)
            values = {}
            mine = EVALUATE[kind](mask, *[self.evaluate(item, patterns, mask, values) for item in inputs])
            if mine == self.old.evaluate(bit, patterns, mask, {}):
                return bit
        return None

    def add(self, kind, inputs, origin):
        pins = PINS[kind]
        text = signature_text(kind, "Y", [(pin, self.signature(item)) for pin, item in zip(pins, inputs)])
        if text in self.known:
            return ("old", self.known[text])
        if text in self.by_key:
            return ("gate", self.by_key[text])
        bit = self.existing(kind, inputs)
        if bit is not None:
            self.known[text] = bit
            return ("old", bit)
        self.gates.append({"kind": kind, "inputs": list(inputs), "signature": text, "origin": origin,
                           "value": EVALUATE[kind](SIMULATION_MASK, *[self.value(item) for item in inputs]),
                           "leaves": frozenset().union(*[self.leaves(item) for item in inputs])})
        self.by_key[text] = len(self.gates) - 1
        return ("gate", len(self.gates) - 1)

    def build_tree(self, kind, inputs, origin):
        """An AND or OR tree of two-input gates. A pair whose gate the released netlist
        already has is taken first."""
        inputs = list(inputs)
        while len(inputs) > 1:
            chosen = (0, 1)
            for first, second in itertools.combinations(range(len(inputs)), 2):
                result = self.add(kind, [inputs[first], inputs[second]], origin)
                if result[0] == "old":
                    chosen = (first, second)
                    break
            result = self.add(kind, [inputs[chosen[0]], inputs[chosen[1]]], origin)
            inputs = [item for index, item in enumerate(inputs) if index not in chosen] + [result]
        return inputs[0]

    def expand(self, entry, pins, origin):
        if isinstance(entry, str):
            return pins[entry]
        if entry[0] == "tree":
            return self.build_tree(entry[1], [pins[pin] for pin in entry[2]], origin)
        inputs = [self.expand(item, pins, origin) for item in entry[1:]]
        kind = entry[0]
        # An inverter of a new two-input gate becomes its complement, and two inverters none.
        if kind == "INV" and inputs[0][0] == "gate":
            inner = self.gates[inputs[0][1]]
            if inner["kind"] in INVERSE:
                return self.add(INVERSE[inner["kind"]], inner["inputs"], origin)
            if inner["kind"] == "INV":
                return inner["inputs"][0]
        return self.add(kind, inputs, origin)


def prove(old, new, pairs, folder):
    """Proves in Yosys that each (old bit, new bit) pair carries the same function of the
    leaves. Returns the pairs that differ."""
    if not pairs:
        return []
    leaf_names = {}
    lines = []

    def wire(netlist, prefix, bit):
        if bit in ("0", "1", "x", "z"):
            return "1'b1" if bit == "1" else "1'b0"
        key = netlist.leaf_key(bit)
        if key:
            return leaf_names.setdefault(key, f"l{len(leaf_names)}")
        return f"{prefix}{bit}"

    for netlist, prefix, bits in ((old, "o", [pair[0] for pair in pairs]), (new, "n", [pair[1] for pair in pairs])):
        cells = set()
        for bit in bits:
            netlist.cone(bit, cells)
        for name in sorted(cells):
            cell = netlist.cells[name]
            inputs = {pin: wire(netlist, prefix, bit) for pin, bit in netlist.inputs(name)}
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    expression = netlist.expression(name, pin)
                    expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: inputs[match.group(0)], expression)
                    lines.append(f"  wire {wire(netlist, prefix, pin_bits[0])} = {expression};")
    outputs = [f"d{index}" for index in range(len(pairs))]
    for index, (old_bit, new_bit) in enumerate(pairs):
        lines.append(f"  assign d{index} = {wire(old, 'o', old_bit)} ^ {wire(new, 'n', new_bit)};")
    ports = [f"input {name}" for name in leaf_names.values()] + [f"output {name}" for name in outputs]
    with open(f"{folder}/cone_miter.v", "w") as stream:
        stream.write("module miter(" + ", ".join(ports) + ");\n" + "\n".join(lines) + "\nendmodule\n")
    with open(f"{folder}/cone_miter.ys", "w") as stream:
        stream.write(f"read_verilog {folder}/cone_miter.v\nhierarchy -top miter\nproc\n")
        for name in outputs:
            stream.write(f"sat -prove {name} 0\n")
    result = subprocess.run(["yosys", "-s", f"{folder}/cone_miter.ys"], capture_output=True, text=True)
    with open(f"{folder}/cone_miter.log", "w") as stream:
        stream.write(result.stdout + result.stderr)
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", result.stdout)
    if result.returncode != 0 or len(verdicts) != len(pairs):
        sys.exit(f"cone: the SAT proof in Yosys ended without a verdict for each pair ({folder}/cone_miter.log)")
    return [pair for pair, verdict in zip(pairs, verdicts) if verdict.endswith("FAIL")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="flattened JSON of the released synthesis")
    parser.add_argument("--new", required=True, help="flattened JSON of the patched RTL's synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="for the cells' functions")
    parser.add_argument("--kinds", nargs="+", required=True, help="the spare gates' cell kinds")
    args = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(args.out))

    functions = liberty_functions(args.liberty)
    checked = check_decompositions(functions)
    old = Netlist(args.old, args.top, functions)
    new = Netlist(args.new, args.top, functions)
    old_state = {name for name in old.cells if old.sequential(name)}
    new_state = {name for name in new.cells if new.sequential(name)}
    if old_state != new_state:
        sys.exit(f"cone: the patch adds {sorted(new_state - old_state)[:8]} and removes "
                 f"{sorted(old_state - new_state)[:8]}; only combinational changes are supported")
    if old.ports.keys() != new.ports.keys():
        sys.exit("cone: the ports differ")
    kinds = {function(kind): kind for kind in args.kinds}
    missing = sorted(entry for entry in PINS if entry not in kinds)
    if missing:
        print(f"cone: no spare kind for {', '.join(missing)}; gates of those kinds fail")

    # EQUALITY
    # Nets of the two netlists are equal when their hashes are, differ when their random
    # patterns do, and are otherwise compared over every pattern of their leaves. Pairs with
    # more leaves are taken as equal for now and proved in one SAT run at the end.
    deferred = []

    def same(old_bit, new_bit):
        if old.signature(old_bit) == new.signature(new_bit):
            return True
        if old.simulate(old_bit) != new.simulate(new_bit):
            return False
        found = sorted(old.leaves(old_bit) | new.leaves(new_bit), key=str)
        if len(found) > EXACT_LEAVES:
            deferred.append((old_bit, new_bit))
            return True
        patterns, mask = patterns_for(found)
        return old.evaluate(old_bit, patterns, mask, {}) == new.evaluate(new_bit, patterns, mask, {})

    # CHANGED POINTS
    old_points = old.points()
    new_points = new.points()
    changed = [key for key in sorted(new_points, key=str) if not same(old_points[key], new_points[key])]
    restructured = sum(1 for key in new_points if old.signature(old_points[key]) != new.signature(new_points[key]))
    failed = prove(old, new, deferred, folder)
    for old_bit, new_bit in failed:
        changed += [key for key in new_points if (old_points[key], new_points[key]) == (old_bit, new_bit)]
    print(f"cone: {restructured} of {len(new_points)} points differ in structure, {len(deferred)} of them "
          f"proved by SAT, {len(changed)} changed in function")
    if not changed:
        sys.exit("cone: nothing to change")
    deferred = []

    # DEPARTURES
    # From each changed point back, the two netlists are walked side by side while both
    # sides have a gate of the same function. Where they part, the released net (old bit)
    # is to be replaced by the patched one (new bit) at the loads that the walk came from.
    moves = {}
    wanted = {}
    visited = set()
    walked_cells = set()

    def walk(old_bit, new_bit, load):
        old_bit = old.through(old_bit)
        new_bit = new.through(new_bit)
        if same(old_bit, new_bit):
            return
        if wanted.setdefault(load, new_bit) != new_bit and not same(old_bit, wanted[load]) \
                and new.signature(wanted[load]) != new.signature(new_bit):
            sys.exit(f"cone: {load} would need two different sources")
        old_gate = old.gate(old_bit)
        new_gate = new.gate(new_bit)
        if old_gate and new_gate and old_gate[2] == new_gate[2] and \
                function(old.cells[old_gate[1]]["type"]) == function(new.cells[new_gate[1]]["type"]):
            if (old_bit, new_bit) in visited:
                return
            visited.add((old_bit, new_bit))
            walked_cells.add(old_gate[1])
            old_inputs = list(old.inputs(old_gate[1]))
            new_inputs = dict(new.inputs(new_gate[1]))
            if SYMMETRIC.match(function(old.cells[old_gate[1]]["type"])):
                # Inputs that carry the same logic are paired first, the rest in pin order.
                left = dict(new_inputs)
                pairs = []
                for pin, bit in old_inputs:
                    match = next((other for other, value in left.items()
                                  if new.simulate(value) == old.simulate(bit)), None)
                    pairs.append((pin, bit, match))
                    if match:
                        del left[match]
                rest = iter(sorted(left))
                pairs = [(pin, bit, match or next(rest)) for pin, bit, match in pairs]
            else:
                pairs = [(pin, bit, pin) for pin, bit in old_inputs]
            for pin, bit, other in pairs:
                walk(bit, new_inputs[other], ("cell", old_gate[1], pin))
            return
        moves.setdefault((old_bit, new_bit), set()).add(load)

    for key in changed:
        walk(old_points[key], new_points[key], key)

    # A gate whose input moves changes its output for every load, so each of its loads must
    # have been reached by the walk as well.
    reached = set(wanted)
    for name in sorted(walked_cells):
        for pin, bits in old.cells[name]["connections"].items():
            if old.cells[name]["port_directions"][pin] == "output":
                for load in old.tree_loads(bits[0]):
                    if load not in reached:
                        sys.exit(f"cone: {name} changes, but its load {load} must keep the old logic; "
                                 "cloning gates is not supported")

    # NEW LOGIC
    # The patched netlist's gates behind each new source, down to nets that the released
    # netlist already computes, each expressed in the spare kinds.
    patch = Patch(old)
    built = {}

    def build(bit):
        if bit in ("0", "1", "x", "z"):
            sys.exit(f"cone: a constant ({bit}) feeds the new logic; spares take no constant inputs")
        bit = new.through(bit)
        signature = new.signature(bit)
        if signature in patch.known:
            return ("old", patch.known[signature])
        if bit in built:
            return built[bit]
        for candidate in patch.by_value.get(new.simulate(bit), []):
            if same(candidate, bit):
                built[bit] = ("old", candidate)
                return built[bit]
        source = new.gate(bit)
        if source is None:
            sys.exit(f"cone: {new.names.get(bit, bit)} of the patched netlist has no counterpart in the released one")
        cell = new.cells[source[1]]
        kind = function(cell["type"])
        if kind not in DECOMPOSITIONS:
            sys.exit(f"cone: {source[1]} is a {cell['type']}, which has no decomposition into the spare kinds "
                     f"(supported: {' '.join(sorted(DECOMPOSITIONS))})")
        if kind not in checked and kind not in PINS:
            sys.exit(f"cone: the decomposition of {kind} was not checked against Liberty")
        pins = {pin: build(net) for pin, net in new.inputs(source[1])}
        built[bit] = patch.expand(DECOMPOSITIONS[kind], pins, source[1])
        return built[bit]

    sources = {key: build(key[1]) for key in sorted(moves, key=str)}
    failed = prove(old, new, deferred, folder)
    if failed:
        sys.exit(f"cone: {len(failed)} nets taken as equal on random patterns differ, "
                 f"first {old.names.get(failed[0][0])} and {new.names.get(failed[0][1])}")
    if deferred:
        print(f"cone: {len(deferred)} equalities of the walk proved by SAT")

    # Gates that the later steps left without a load are dropped.
    used = set()

    def mark(reference):
        if reference[0] == "gate" and reference[1] not in used:
            used.add(reference[1])
            for item in patch.gates[reference[1]]["inputs"]:
                mark(item)

    for reference in sources.values():
        mark(reference)
    order = sorted(used)
    names = {index: f"net{position}" for position, index in enumerate(order)}

    def leaf(bit):
        bit = old.through(bit)
        source = old.driver.get(bit)
        if source is None:
            sys.exit(f"cone: released net {old.names.get(bit, bit)} has no driver")
        if source[0] == "port":
            return {"port": source[1], "bit": source[2]}
        return {"instance": source[1], "pin": source[2], "net": old.names.get(bit, str(bit))}

    def reference(item):
        return {"gate_net": names[item[1]]} if item[0] == "gate" else leaf(item[1])

    def load_entry(load):
        if load[0] == "port":
            return {"port": load[1], "bit": load[2]}
        return {"instance": load[1], "pin": load[2]}

    result = {"points": [], "gates": [], "moves": []}
    for key in changed:
        entry = {"port": key[1], "bit": key[2]} if key[0] == "port" else {"instance": key[1], "pin": key[2]}
        result["points"].append(entry)
    for index in order:
        gate = patch.gates[index]
        if gate["kind"] not in kinds:
            sys.exit(f"cone: the patch needs a {gate['kind']}, which is not among the spare kinds")
        pins = {pin: reference(item) for pin, item in zip(PINS[gate["kind"]], gate["inputs"])}
        pins["Y"] = {"gate_net": names[index]}
        result["gates"].append({"function": gate["kind"], "kind": kinds[gate["kind"]], "from": gate["origin"],
                                "pins": pins})
    for (old_bit, new_bit), loads in sorted(moves.items(), key=str):
        target = sources[(old_bit, new_bit)]
        if target == ("old", old.through(old_bit)):
            continue
        every = old.tree_loads(old_bit) <= loads
        result["moves"].append({"from": leaf(old_bit), "to": reference(target),
                                "loads": [load_entry(load) for load in sorted(loads, key=str)],
                                "every_load": every})
    with open(args.out, "w") as stream:
        json.dump(result, stream, indent=1)

    for entry in result["points"]:
        print(f"cone: changed point {entry}")
    for move in result["moves"]:
        where = "every load" if move["every_load"] else f"{len(move['loads'])} of its loads"
        print(f"cone: {move['from']} replaced by {move['to']} at {where}")
    for gate in result["gates"]:
        pins = ", ".join(f"{pin}={value.get('gate_net') or value.get('net') or value.get('port')}"
                         for pin, value in gate["pins"].items())
        print(f"cone: {gate['kind']} ({pins}) for {gate['from']}")
    print(f"cone: {len(result['gates'])} gates in the spare kinds, {len(result['moves'])} nets replaced")


main()
