import argparse
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.setrecursionlimit(100000)

SCAN_FLOP = "sg13g2_sdfrbpq_1"
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
# Pins of a new register or clock gate that join the net of the nearest
# existing pin of the same kind and function, rather than a new cone.
SHARED_PINS = {"CLK", "RESET_B", "SCE"}
# Nets with more pins than this do not pull a new cell towards them.
PULL_FANOUT = 16
# The kit's fanout limit, which sign-off holds on clock nets too
FANOUT = 8
# Two-input gates with a twin that takes one input inverted: for the pin
# that would need an inverter, the twin and its pins (inverted input first).
INVERTING_TWINS = {
    "sg13g2_xor2": {"A": ("sg13g2_xnor2", ("A", "B")), "B": ("sg13g2_xnor2", ("B", "A"))},
    "sg13g2_xnor2": {"A": ("sg13g2_xor2", ("A", "B")), "B": ("sg13g2_xor2", ("B", "A"))},
    "sg13g2_nand2": {"A": ("sg13g2_nand2b", ("A_N", "B")), "B": ("sg13g2_nand2b", ("A_N", "B"))},
    "sg13g2_nor2": {"A": ("sg13g2_nor2b", ("B_N", "A")), "B": ("sg13g2_nor2b", ("B_N", "A"))},
}
PATTERNS = 8192
# A start net stands in for a net of the patched netlist only if it comes no
# later than that net would in the layout. Release 1.0's routed arrivals are
# about 1.5 ns of clock tree plus 1.45 times those of its synthesized netlist
# at zero wire, and the margin takes in the spread.
LATENCY = 1.5
SCALE = 1.45
LATE_MARGIN = 0.3


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    for line in open(path):
        stripped = line.strip()
        if depth == 1:
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
        elif depth == 2 and cell:
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
            if match:
                pin = match.group(1)
            elif re.match(r"area\s*:", stripped):
                cell.area = float(re.findall(r"[\d.]+", stripped)[0])
            elif re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", stripped):
                cell.sequential = True
        elif depth == 3 and cell and pin:
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
            if match and match.group(1) == "input":
                cell.inputs.append(pin)
            elif match and match.group(1) == "output":
                cell.outputs.setdefault(pin, None)
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
            if match:
                cell.outputs[pin] = match.group(1)
        depth += line.count("{") - line.count("}")
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() == "*":
            take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() == "+":
            take()
            node = ("or", node, conjunction())
        return node

    return disjunction()


# FUNCTION GRAPH
# Literals are 2 * node + complement. Node 0 is constant false. AND and XOR
# nodes are n-ary with sorted operands, so that pin order, buffers, inverter
# pairs and the choice of gate do not change the key of a function.
class Graph:
    def __init__(self):
        self.keys = {}
        self.nodes = [("const",)]
        self.signatures = {}
        self.leaf_values = {}
        self.random = random.Random(11)
        self.mask = (1 << PATTERNS) - 1

    def node(self, key):
        if key not in self.keys:
            self.keys[key] = len(self.nodes)
            self.nodes.append(key)
        return self.keys[key]

    def leaf(self, name):
        return 2 * self.node(("leaf", name))

    def conjunction(self, literals):
        operands = set()
        for literal in literals:
            key = self.nodes[literal >> 1]
            if literal == 0:
                return 0
            if literal == 1:
                continue
            if not literal & 1 and key[0] == "and":
                operands.update(key[1])
            else:
                operands.add(literal)
        if any(literal ^ 1 in operands for literal in operands):
            return 0
        if not operands:
            return 1
        if len(operands) == 1:
            return operands.pop()
        return 2 * self.node(("and", tuple(sorted(operands))))

    def exclusive(self, literals):
        operands = set()
        parity = 0
        for literal in literals:
            parity ^= literal & 1
            regular = literal & ~1
            key = self.nodes[regular >> 1]
            for part in key[1] if key[0] == "xor" else (regular,):
                if part in operands:
                    operands.remove(part)
                else:
                    operands.add(part)
        operands.discard(0)
        if not operands:
            return parity
        if len(operands) == 1:
            return operands.pop() ^ parity
        return 2 * self.node(("xor", tuple(sorted(operands)))) ^ parity

    def build(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], pins) ^ 1
        left = self.build(tree[1], pins)
        right = self.build(tree[2], pins)
        if kind == "and":
            return self.conjunction([left, right])
        if kind == "or":
            return self.conjunction([left ^ 1, right ^ 1]) ^ 1
        return self.exclusive([left, right])

    # Random simulation, with every leaf drawn once for all netlists.
    def value(self, literal):
        node = literal >> 1
        if node not in self.signatures:
            key = self.nodes[node]
            if key[0] == "const":
                result = 0
            elif key[0] == "leaf":
                result = self.random.getrandbits(PATTERNS)
            elif key[0] == "and":
                result = self.mask
                for operand in key[1]:
                    result &= self.value(operand)
            else:
                result = 0
                for operand in key[1]:
                    result ^= self.value(operand)
            self.signatures[node] = result
        result = self.signatures[node]
        return result ^ self.mask if literal & 1 else result


# PROOF
# Random simulation finds most differences, and ABC's combinational
# equivalence check proves the pairs that simulation cannot tell apart. Its
# report names some of the outputs that differ, which are taken out before
# the next call.
def write_blif(graph, path, literals, others):
    # Both sides list the same inputs, those of either side's cones.
    needed = set()
    stack = [literal >> 1 for literal in literals + others]
    while stack:
        node = stack.pop()
        if node in needed:
            continue
        needed.add(node)
        key = graph.nodes[node]
        if key[0] in ("and", "xor"):
            stack.extend(operand >> 1 for operand in key[1])
    leaves = sorted(node for node in needed if graph.nodes[node][0] == "leaf")
    with open(path, "w") as out:
        out.write(".model cones\n.inputs " + " ".join(f"n{node}" for node in leaves) + "\n")
        out.write(".outputs " + " ".join(f"o{index}" for index in range(len(literals))) + "\n")
        out.write(".names n0\n")
        for node in sorted(needed):
            key = graph.nodes[node]
            if key[0] == "and":
                names = " ".join(f"n{operand >> 1}" for operand in key[1])
                cube = "".join("0" if operand & 1 else "1" for operand in key[1])
                out.write(f".names {names} n{node}\n{cube} 1\n")
            elif key[0] == "xor":
                previous = f"n{key[1][0] >> 1}"
                for position, operand in enumerate(key[1][1:]):
                    name = f"n{node}" if position == len(key[1]) - 2 else f"x{node}_{position}"
                    out.write(f".names {previous} n{operand >> 1} {name}\n10 1\n01 1\n")
                    previous = name
        for index, literal in enumerate(literals):
            out.write(f".names n{literal >> 1} o{index}\n{'0' if literal & 1 else '1'} 1\n")
        out.write(".end\n")


def prove_equal(graph, pairs):
    open_pairs = dict(enumerate(pairs))
    proved = set()
    with tempfile.TemporaryDirectory(dir="/tmp") as folder:
        while open_pairs:
            indices = sorted(open_pairs)
            first = [open_pairs[i][0] for i in indices]
            second = [open_pairs[i][1] for i in indices]
            write_blif(graph, os.path.join(folder, "a.blif"), first, second)
            write_blif(graph, os.path.join(folder, "b.blif"), second, first)
            result = subprocess.run(["yosys-abc", "-c", "cec a.blif b.blif"], cwd=folder,
                                    capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
            if "Networks are equivalent" in result.stdout:
                proved.update(indices)
                break
            if "NOT EQUIVALENT" not in result.stdout:
                raise SystemExit("FAIL patch: the equivalence check gave no answer\n" + result.stdout[-2000:])
            match = re.search(r"Verification failed for at least \d+ outputs?:([^\n]*)", result.stdout)
            failed = [int(name[1:]) for name in re.findall(r"\bo\d+\b", match.group(1))] if match else []
            if not failed:
                break
            for position in failed:
                del open_pairs[indices[position]]
    return proved


# NETLISTS
def plain(name):
    return name.replace("\\", "")


def escaped(name):
    # The database escapes the brackets of names that are not port bits.
    return re.sub(r"([\[\]])", r"\\\1", name)


class Netlist:
    def __init__(self, label, graph, cells, directions):
        self.label = label
        self.graph = graph
        self.cells = cells
        self.directions = directions
        self.masters = {}
        self.pins = {}
        self.places = {}
        self.ports = {}
        self.raw = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.literals = {}
        self.arrival = {}

    def read_arrivals(self, path):
        for line in open(path):
            _, net, value = line.split()
            self.arrival[plain(net)] = float(value)

    def add_pin(self, inst, pin, net):
        self.pins[inst][pin] = net
        master = self.masters[inst]
        if self.direction(master, pin) == "OUTPUT":
            self.driver[net] = (inst, pin)
        else:
            self.loads[net].append((inst, pin))

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell:
            return "OUTPUT" if pin in cell.outputs else "INPUT"
        return self.directions.get((master, pin), "INPUT")

    def finish(self):
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))

    def kind(self, inst):
        cell = self.cells.get(self.masters[inst])
        if cell is None:
            return "block"
        if cell.sequential:
            return "sequential"
        if not cell.outputs:
            return "physical"
        return "logic"

    def literal(self, net):
        if net in self.literals:
            return self.literals[net]
        source = self.driver.get(net)
        if source is None:
            result = self.graph.leaf("undriven " + self.label + " " + net)
        elif source[0] == "":
            result = self.graph.leaf("port " + source[1])
        elif self.kind(source[0]) == "logic":
            cell = self.cells[self.masters[source[0]]]
            tree = function_tree(cell, source[1])
            inputs = {pin: self.literal(self.pins[source[0]][pin]) for pin in cell.inputs
                      if pin in self.pins[source[0]]}
            for pin in cell.inputs:
                inputs.setdefault(pin, self.graph.leaf("open " + self.label + " " + source[0] + "/" + pin))
            result = self.graph.build(tree, inputs)
        else:
            result = self.graph.leaf(source[0] + "/" + source[1])
        self.literals[net] = result
        return result

    def registers(self):
        return [inst for inst in self.masters if self.kind(inst) == "sequential"]


TREES = {}


def function_tree(cell, pin):
    key = (cell.name, pin)
    if key not in TREES:
        TREES[key] = parse_function(cell.outputs[pin])
    return TREES[key]


def read_verilog(path, netlist):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+'[bhdBHD][\w]+|\d+|[(){}.,;:=]", text)
    buses = {}
    position = 0

    def bits(name):
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            items = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                items.extend(expression())
            position += 1
            return items
        name = plain(token)
        if position < len(tokens) and tokens[position].startswith("[") and not token.startswith("\\"):
            index = tokens[position].strip("[] ")
            position += 1
            return [f"{name}[{index}]"]
        return bits(name)

    directions = {}
    while position < len(tokens):
        token = tokens[position]
        if token in ("module",):
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "wire", "inout"):
            position += 1
            width = None
            if tokens[position].startswith("["):
                high, low = [int(value) for value in tokens[position].strip("[] ").split(":")]
                width = (high, low)
                position += 1
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain(tokens[position])
                    if width:
                        buses[name] = width
                    if token in ("input", "output"):
                        directions[name] = "INPUT" if token == "input" else "OUTPUT"
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        else:
            master = token
            inst = plain(tokens[position + 1])
            position += 3
            netlist.masters[inst] = master
            netlist.pins[inst] = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                nets = expression() if tokens[position] != ")" else []
                position += 1
                if len(nets) == 1 and netlist.cells.get(master):
                    netlist.add_pin(inst, pin, nets[0])
                else:
                    for index, net in enumerate(reversed(nets)):
                        netlist.add_pin(inst, f"{pin}[{index}]" if len(nets) > 1 else pin, net)
            position += 2
    for name, direction in directions.items():
        for bit in bits(name):
            netlist.ports[bit] = ("INPUT" if direction == "INPUT" else "OUTPUT", bit)
    netlist.finish()
    return netlist


def read_connections(path, netlist):
    inst = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "master":
            netlist.directions[(fields[1], fields[2])] = fields[3]
        elif fields[0] == "port":
            netlist.ports[plain(fields[1])] = (fields[2], plain(fields[3]))
            netlist.raw[plain(fields[3])] = fields[3]
        elif fields[0] == "inst":
            inst = plain(fields[1])
            netlist.raw[inst] = fields[1]
            netlist.masters[inst] = fields[2]
            netlist.pins[inst] = {}
            netlist.places[inst] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "pin":
            netlist.add_pin(inst, fields[1], plain(fields[2]))
            netlist.raw[plain(fields[2])] = fields[2]
    netlist.finish()
    return netlist


# CHANGED REGISTERS
def compare_synthesis(old, new):
    graph = new.graph
    changed = {}
    restructured = []
    for inst in sorted(new.registers()):
        if inst not in old.masters:
            changed[inst] = ("new", sorted(new.pins[inst]))
            continue
        for pin, net in sorted(new.pins[inst].items()):
            if new.direction(new.masters[inst], pin) == "OUTPUT":
                continue
            old_net = old.pins[inst].get(pin)
            new_literal = new.literal(net)
            old_literal = old.literal(old_net) if old_net else None
            if new_literal == old_literal:
                continue
            if old_literal is not None and graph.value(new_literal) == graph.value(old_literal):
                restructured.append((inst, pin, new_literal, old_literal))
                continue
            changed.setdefault(inst, ("cone", []))[1].append(pin)
    proved = prove_equal(graph, [(new_literal, old_literal) for _, _, new_literal, old_literal in restructured])
    for index, (inst, pin, _, _) in enumerate(restructured):
        if index not in proved:
            changed.setdefault(inst, ("cone", []))[1].append(pin)
    ports = []
    for port, (direction, net) in sorted(new.ports.items()):
        if direction != "OUTPUT":
            continue
        old_net = old.ports.get(port, (None, None))[1]
        if old_net is None or new.literal(net) != old.literal(old_net) and \
                not prove_equal(graph, [(new.literal(net), old.literal(old_net))]):
            ports.append(port)
    removed = sorted(set(old.registers()) - set(new.registers()))
    changed = [(inst, kind, sorted(pins)) for inst, (kind, pins) in sorted(changed.items())]
    return changed, ports, removed, len(proved)


# PATCH
class Patch:
    def __init__(self, start, new, cells, wide, matches):
        self.matches = matches
        self.wide = wide
        self.start = start
        self.new = new
        self.cells = cells
        self.graph = new.graph
        self.by_literal = defaultdict(list)
        self.by_value = defaultdict(list)
        for net in start.driver:
            self.remember(start.literal(net), net)
        self.new_by_literal = {}
        for net in new.driver:
            self.new_by_literal.setdefault(new.literal(net), net)
        self.added = {}       # instance: (master, source instance in the new netlist)
        self.added_nets = []
        self.connect = []     # (instance, pin, net)
        self.disconnect = []  # (instance, pin, old net)
        self.built = {}
        self.positions = {}
        self.count = 0
        self.reused = set()
        self.inverted = 0
        self.composed = 0
        self.extra_loads = defaultdict(int)
        self.absorbed = 0
        self.covers = defaultdict(set)
        for literal in list(self.by_literal):
            self.index_cover(literal)
        for literal in self.new_by_literal:
            self.index_cover(literal)

    def remember(self, literal, net):
        if literal not in self.by_literal:
            self.by_value[self.graph.value(literal)].append(literal)
        self.by_literal[literal].append(net)

    def index_cover(self, literal):
        key = self.graph.nodes[literal >> 1]
        if key[0] == "and":
            for operand in key[1]:
                self.covers[operand].add(literal >> 1)

    def place_of(self, inst):
        if inst in self.positions:
            return self.positions[inst]
        return self.start.places.get(inst)

    def driver_place(self, net):
        source = self.start.driver.get(net)
        if source is None or source[0] == "":
            return None
        return self.start.places.get(source[0])

    def choose(self, candidates, near):
        def cost(net):
            source = self.start.driver.get(net)
            master = self.start.masters.get(source[0], "") if source and source[0] else ""
            # Input ports keep their own buffer as the only load.
            penalty = 200.0 if "dlygate" in master else 1000.0 if source and not source[0] else 0.0
            # A copy with room under the fanout limit saves a repair buffer.
            if len(self.start.loads.get(net, [])) + self.extra_loads[net] >= FANOUT:
                penalty += 300.0
            place = self.driver_place(net)
            if near is None or place is None:
                distance = 0.0 if master and "buf" not in master else 50.0
            else:
                distance = abs(place[0] - near[0]) + abs(place[1] - near[1])
            return distance + penalty
        return min(sorted(candidates), key=cost)

    def new_net(self, hint):
        name = hint if hint and hint not in self.start.driver and hint not in self.start.loads \
            and not re.match(r"^_\d+_$", hint) else f"eco_net_{len(self.added_nets)}"
        self.added_nets.append(name)
        return name

    def new_cell(self, master, source):
        name = f"eco_{self.count}"
        self.count += 1
        self.added[name] = (master, source)
        return name

    # A start net of the same function on the same inputs stands in for a
    # new one, also where synthesis built it another way.
    def same_function(self, literal):
        if literal in self.by_literal or literal ^ 1 in self.by_literal:
            return literal
        return self.matches.get(literal, literal)

    def available(self, literal):
        return self.same_function(literal) in self.by_literal

    def in_time(self, nets, latest):
        if latest is None:
            return nets
        return [net for net in nets if self.start.arrival.get(net, 0.0) <= latest]

    def existing(self, literal, near, latest=None):
        literal = self.same_function(literal)
        if self.in_time(self.by_literal.get(literal, []), latest):
            result = self.choose(self.in_time(self.by_literal[literal], latest), near)
            self.reused.add(result)
            return result
        if self.in_time(self.by_literal.get(literal ^ 1, []), latest):
            original = self.choose(self.in_time(self.by_literal[literal ^ 1], latest), near)
            self.reused.add(original)
            return self.gate("inv", [original], [literal ^ 1], None)
        return None

    # Cells of the patched netlist
    def build(self, net, near):
        if net in self.built:
            return self.built[net]
        literal = self.new.literal(net)
        source = self.new.driver.get(net)
        latest = None
        if net in self.new.arrival and self.graph.nodes[literal >> 1][0] != "leaf":
            latest = LATENCY + SCALE * self.new.arrival[net] + LATE_MARGIN
        result = self.existing(literal, near, latest)
        if result is not None:
            pass
        elif source is None or source[0] == "":
            raise SystemExit(f"FAIL patch: {net} of the patched netlist has no source in the start database")
        elif source[0] in self.added:
            result = self.output_net(source[0], source[1])
        elif self.new.kind(source[0]) != "logic":
            raise SystemExit(f"FAIL patch: {source[0]}/{source[1]} is in no start cone and is not a new register")
        elif self.wide and self.cover(literal, True):
            result = self.compose(literal, near)
        else:
            result = self.add_gate(source[0], near)
        if result in self.start.driver:
            self.extra_loads[result] += max(1, len(self.new.loads.get(net, [])))
        self.built[net] = result
        return result

    def latest(self, net):
        literal = self.new.literal(net)
        if net in self.new.arrival and self.graph.nodes[literal >> 1][0] != "leaf":
            return LATENCY + SCALE * self.new.arrival[net] + LATE_MARGIN
        return None

    # A start net that gives an input only inverted, where the gate has a
    # twin that inverts that input itself
    def inverted_input(self, source, pin, near):
        net = self.new.pins[source][pin]
        if net in self.built:
            return None
        literal = self.same_function(self.new.literal(net))
        latest = self.latest(net)
        if self.in_time(self.by_literal.get(literal, []), latest):
            return None
        candidates = self.in_time(self.by_literal.get(literal ^ 1, []), latest)
        if not candidates:
            return None
        result = self.choose(candidates, near)
        self.reused.add(result)
        return result

    def add_gate(self, source, near):
        master = self.new.masters[source]
        cell = self.cells[master]
        pins = self.new.pins[source]
        if len(cell.inputs) == 1 and cell.outputs[list(cell.outputs)[0]] == "A":
            return self.build(pins[cell.inputs[0]], near)
        nets = {}
        kind = re.sub(r"_\d+$", "", master)
        if kind in INVERTING_TWINS:
            for pin in cell.inputs:
                inverted = self.inverted_input(source, pin, near)
                if inverted is not None:
                    twin, twin_pins = INVERTING_TWINS[kind][pin]
                    master = twin + master[len(kind):]
                    cell = self.cells[master]
                    other = [p for p in pins if p != pin and p in self.cells[self.new.masters[source]].inputs][0]
                    nets = {twin_pins[0]: inverted, twin_pins[1]: self.build(pins[other], near)}
                    self.absorbed += 1
                    break
        name = self.new_cell(master, source)
        for pin in cell.inputs:
            self.connect.append((name, pin, nets[pin] if nets else self.build(pins[pin], near)))
        output = list(cell.outputs)[0]
        result = self.new_net(None)
        self.connect.append((name, output, result))
        self.remember(self.new.literal(pins[list(self.cells[self.new.masters[source]].outputs)[0]]), result)
        return result

    def output_net(self, inst, pin):
        key = ("output", inst, pin)
        if key not in self.built:
            new_net = self.new.pins[inst][pin]
            result = self.new_net(new_net)
            self.connect.append((inst, pin, result))
            self.remember(self.new.literal(new_net), result)
            self.built[key] = result
        return self.built[key]

    # A wide AND whose operands include all those of a start net (a read
    # multiplexer with one more word, say) is built from that net and the
    # operands it lacks.
    def cover(self, literal, start_only):
        key = self.graph.nodes[literal >> 1]
        if key[0] != "and":
            return None
        operands = set(key[1])
        best = None
        for operand in operands:
            for node in self.covers.get(operand, ()):
                inner = self.graph.nodes[node][1]
                if len(inner) >= len(operands) or not operands.issuperset(inner):
                    continue
                in_start = 2 * node in self.by_literal or 2 * node + 1 in self.by_literal
                if start_only and not in_start:
                    continue
                rank = (len(inner), in_start)
                if best is None or rank > best[0]:
                    best = (rank, node)
        if best is None or (start_only and 2 * best[0][0] < len(operands)):
            return None
        return best[1]

    def literal_net(self, literal, near):
        result = self.existing(literal, near)
        if result is not None:
            return result
        for polarity in (0, 1):
            net = self.new_by_literal.get(literal ^ polarity)
            if net is not None:
                self.build(net, near)
                return self.existing(literal, near)
        key = self.graph.nodes[literal >> 1]
        if key[0] == "leaf":
            inst, pin = key[1].rsplit("/", 1)
            if inst not in self.added:
                raise SystemExit(f"FAIL patch: {key[1]} is neither in the start database nor new")
            self.output_net(inst, pin)
            return self.existing(literal, near)
        return self.compose(literal, near)

    # Gates for a function that no single cell of the patched netlist gives
    def compose(self, literal, near):
        self.composed += 1
        key = self.graph.nodes[literal >> 1]
        inverted = literal & 1
        if key[0] == "xor":
            operands = list(key[1])
            nets = [self.literal_net(operand, near) for operand in operands]
            literals = list(operands)
            while len(nets) > 2:
                nets[:2] = [self.gate("xor", nets[:2], literals[:2], None)]
                literals[:2] = [self.graph.exclusive(literals[:2])]
            return self.gate("xnor" if inverted else "xor", nets, literals, None)
        operands = set(key[1])
        node = self.cover(literal, False)
        parts = sorted(operands - set(self.graph.nodes[node][1])) if node else sorted(operands)
        if node:
            parts.insert(0, 2 * node)
        # AND of the parts, or NOR of their complements, whichever needs
        # fewer new inverters.
        direct = sum(self.available(part) for part in parts)
        complement = sum(self.available(part ^ 1) for part in parts)
        if complement > direct:
            literals = [part ^ 1 for part in parts]
            kind = "or" if inverted else "nor"
        else:
            literals = parts
            kind = "nand" if inverted else "and"
        nets = [self.literal_net(part, near) for part in literals]
        return self.tree(kind, nets, literals)

    def tree(self, kind, nets, literals):
        if len(nets) <= 4:
            return self.gate(kind, nets, literals, None)
        inner = {"and": "and", "nand": "and", "or": "or", "nor": "or"}[kind]
        groups = [(nets[i:i + 4], literals[i:i + 4]) for i in range(0, len(nets), 4)]
        outputs = [self.tree(inner, group, parts) for group, parts in groups]
        output_literals = [kind_literals(self.graph, inner, parts) for _, parts in groups]
        return self.gate(kind, outputs, output_literals, None)

    def gate(self, kind, nets, literals, source):
        if len(nets) == 1 and kind in ("and", "or", "xor"):
            return nets[0]
        if len(nets) == 1:
            kind = "inv"
        master = f"sg13g2_{kind}_1" if kind == "inv" else f"sg13g2_{kind}{len(nets)}_1"
        cell = self.cells[master]
        output_literal = kind_literals(self.graph, kind, literals)
        existing = self.by_literal.get(output_literal)
        if existing and existing[-1] in self.added_nets:
            return existing[-1]
        name = self.new_cell(master, source)
        for pin, net in zip(cell.inputs, nets):
            self.connect.append((name, pin, net))
        result = self.new_net(None)
        self.connect.append((name, list(cell.outputs)[0], result))
        self.remember(output_literal, result)
        if kind == "inv":
            self.inverted += 1
        return result

    # A shared pin takes the net of an existing pin of the same name and
    # function, on a cell of the same kind: from the register's own word if
    # there is one, else from its module, and the nearest of those.
    def shared_net(self, inst, pin, near, literal=None):
        if literal is None:
            literal = self.new.literal(self.new.pins[inst][pin])
        gate = "GCLK" in self.cells[self.added[inst][0]].outputs
        family = hierarchy(inst)
        best = None
        for net in self.by_literal.get(literal, []):
            if len(self.start.loads.get(net, [])) + self.extra_loads[net] >= FANOUT:
                continue
            for load, load_pin in self.start.loads.get(net, []):
                if load_pin != pin or not load or self.start.kind(load) != "sequential":
                    continue
                if ("GCLK" in self.start.pins[load]) != gate:
                    continue
                place = self.start.places[load]
                distance = 0 if near is None else abs(place[0] - near[0]) + abs(place[1] - near[1])
                rank = (-common_prefix(family, hierarchy(load)), distance)
                if best is None or rank < best[0]:
                    best = (rank, net, load)
        return best


def kind_literals(graph, kind, literals):
    if kind == "inv":
        return literals[0] ^ 1
    if kind in ("xor", "xnor"):
        return graph.exclusive(literals) ^ (kind == "xnor")
    if kind in ("and", "nand"):
        return graph.conjunction(literals) ^ (kind == "nand")
    return graph.conjunction([literal ^ 1 for literal in literals]) ^ (kind == "or")


def word(inst):
    return re.sub(r"\[\d+\].*$", "", inst)


def hierarchy(inst):
    return re.sub(r"\[\d+\].*$", "", inst).split(".")


def common_prefix(first, second):
    count = 0
    for a, b in zip(first, second):
        if a != b:
            break
        count += 1
    return count


def plan_patch(start, new, cells, changed, near_places, wide, matches):
    patch = Patch(start, new, cells, wide, matches)
    patch.positions = dict(near_places)
    neighbours = {}

    # New registers first, so that cones through them find their outputs.
    for inst, kind, _ in changed:
        if kind == "new":
            master = new.masters[inst]
            patch.added[inst] = (SCAN_TWIN.get(master, master), inst)
    for inst, kind, pins in changed:
        master = new.masters[inst]
        patch.wide = word(inst) in wide
        for pin in sorted(pins):
            if new.direction(master, pin) == "OUTPUT":
                continue
            near = patch.place_of(inst)
            if kind == "new" and pin in SHARED_PINS:
                best = patch.shared_net(inst, pin, near)
                if best:
                    patch.connect.append((inst, pin, best[1]))
                    patch.extra_loads[best[1]] += 1
                    neighbours[(inst, pin)] = best[2]
                    continue
            target = patch.build(new.pins[inst][pin], near)
            if kind == "cone" and target == start.pins[inst].get(pin):
                continue
            if kind == "cone":
                patch.disconnect.append((inst, pin, start.pins[inst].get(pin)))
            patch.connect.append((inst, pin, target))
        if kind == "new":
            for pin in cells[master].outputs:
                if pin in new.pins[inst]:
                    patch.output_net(inst, pin)
    return patch, neighbours


# DEAD LOGIC
def sweep(start, patch):
    loads = {net: len(pins) for net, pins in start.loads.items()}
    for inst, pin, net in patch.disconnect:
        if net:
            loads[net] -= 1
    for inst, pin, net in patch.connect:
        master = patch.added[inst][0] if inst in patch.added else start.masters[inst]
        if start.direction(master, pin) != "OUTPUT":
            loads[net] = loads.get(net, 0) + 1
    removed = []
    work = [net for _, _, net in patch.disconnect if net]
    while work:
        net = work.pop()
        source = start.driver.get(net)
        if loads.get(net, 0) > 0 or source is None or not source[0] or source[0] in removed:
            continue
        inst = source[0]
        if start.kind(inst) != "logic":
            continue
        outputs = [n for p, n in start.pins[inst].items() if start.direction(start.masters[inst], p) == "OUTPUT"]
        if any(loads.get(n, 0) > 0 for n in outputs):
            continue
        removed.append(inst)
        for pin, input_net in start.pins[inst].items():
            if start.direction(start.masters[inst], pin) != "OUTPUT":
                loads[input_net] -= 1
                work.append(input_net)
    return removed


# PLACES
# Each new gate is held near the start registers that its output reaches
# (the kick registers for the limit, say), and pulled by the other pins on
# its nets, with wide nets left out. The new registers then go to the mean
# place of their gates.
def seed_places(start, patch):
    nets = defaultdict(list)
    outputs = {}
    for inst, pin, net in patch.connect:
        nets[net].append(inst)
        if inst in patch.added and pin in patch.cells[patch.added[inst][0]].outputs:
            outputs[inst] = net
    for net in list(nets):
        for load, _ in start.loads.get(net, []):
            if load:
                nets[net].append(load)
        source = start.driver.get(net)
        if source and source[0]:
            nets[net].append(source[0])
    registers = {inst for inst, (master, _) in patch.added.items() if patch.cells[master].sequential}

    def reached(inst, seen):
        ends = []
        for other in nets.get(outputs.get(inst), []):
            if other in seen or other == inst:
                continue
            seen.add(other)
            if other not in patch.added:
                ends.append(start.places[other])
            elif other not in registers:
                ends.extend(reached(other, seen))
        return ends

    centre = (sum(p[0] for p in start.places.values()) / len(start.places),
              sum(p[1] for p in start.places.values()) / len(start.places))
    anchors = {}
    for inst in patch.added:
        ends = reached(inst, set()) if inst not in registers else []
        if ends:
            anchors[inst] = (sum(p[0] for p in ends) / len(ends), sum(p[1] for p in ends) / len(ends))
    places = {inst: anchors.get(inst, patch.positions.get(inst, centre)) for inst in patch.added}
    members = defaultdict(set)
    for net, insts in nets.items():
        if len(insts) <= PULL_FANOUT:
            for inst in insts:
                if inst in patch.added:
                    members[inst].add(net)
    for movable in (set(patch.added) - registers, registers):
        for _ in range(40):
            for inst in movable:
                points = [anchors[inst]] * 2 if inst in anchors else []
                for net in members[inst]:
                    for other in nets[net]:
                        if other != inst and (other not in registers or movable is registers):
                            points.append(places.get(other) or start.places[other])
                if points:
                    places[inst] = (sum(p[0] for p in points) / len(points),
                                    sum(p[1] for p in points) / len(points))

    # The registers of a new word and the clock gate that drives them go
    # together to the nearest room that holds them, so that the gated branch
    # stays short and its clock arrives with the other registers'.
    groups = defaultdict(list)
    for inst in registers:
        groups[word(inst)].append(inst)
    for inst in registers:
        output = outputs.get(inst)
        loads = [other for other in nets.get(output, []) if other in registers and other != inst]
        if loads and "GCLK" in patch.cells[patch.added[inst][0]].outputs:
            groups[word(loads[0])].append(inst)
            groups.pop(word(inst), None)
    room = free_room(start, patch.cells)
    for members in groups.values():
        area = sum(patch.cells[patch.added[inst][0]].area for inst in members)
        x = sum(places[inst][0] for inst in members) / len(members)
        y = sum(places[inst][1] for inst in members) / len(members)
        spot = min((bin for bin, free in room.items() if free >= ROOM_FACTOR * area),
                   key=lambda bin: abs(bin[0] - x) + abs(bin[1] - y), default=(x, y))
        for inst in members:
            places[inst] = spot
    return places


# Free area of the start placement (its fill cells), in square bins
ROOM_BIN = 60.0
ROOM_FACTOR = 1.5


def free_room(start, cells):
    room = defaultdict(float)
    for inst, master in start.masters.items():
        if "_fill_" in master:
            x, y = start.places[inst]
            centre = ((int(x // ROOM_BIN) + 0.5) * ROOM_BIN, (int(y // ROOM_BIN) + 0.5) * ROOM_BIN)
            room[centre] += float(master.rsplit("_", 1)[1]) * 0.48 * 3.78
    return room


# SCAN CHAINS
def trace_chains(start):
    after = {}
    for inst in start.registers():
        net = start.pins[inst].get("SCD")
        if net:
            after[start.literal(net)] = inst
    chains = []
    for index in range(64):
        port = f"scan_in[{index}]"
        if port not in start.ports:
            break
        members = []
        literal = start.literal(start.ports[port][1])
        while literal in after:
            flop = after[literal]
            members.append(flop)
            literal = start.graph.leaf(flop + "/Q")
        chains.append(members)
    return chains


def stitch(start, patch, chains, places):
    flops = sorted(inst for inst, (master, _) in patch.added.items() if master == SCAN_FLOP or "sdf" in master)
    for flop in flops:
        x, y = places[flop]
        best = None
        for number, members in enumerate(chains):
            for position, member in enumerate(members[:-1]):
                place = places.get(member) or start.places[member]
                distance = abs(place[0] - x) + abs(place[1] - y)
                if best is None or distance < best[0]:
                    best = (distance, number, position)
        _, number, position = best
        members = chains[number]
        before, after = members[position], members[position + 1]
        scan_enable = patch.shared_net(flop, "SCE", (x, y), start.graph.leaf("port scan_en"))
        patch.connect.append((flop, "SCE", scan_enable[1]))
        patch.extra_loads[scan_enable[1]] += 1
        patch.connect.append((flop, "SCD", net_of_q(start, patch, before)))
        patch.connect = [entry for entry in patch.connect if entry[:2] != (after, "SCD")]
        if after not in patch.added and (after, "SCD", start.pins[after]["SCD"]) not in patch.disconnect:
            patch.disconnect.append((after, "SCD", start.pins[after]["SCD"]))
        patch.connect.append((after, "SCD", net_of_q(start, patch, flop)))
        members.insert(position + 1, flop)
        places[flop] = (x, y)
    return flops


def net_of_q(start, patch, flop):
    if flop in patch.added:
        return patch.built[("output", flop, "Q")]
    return start.pins[flop]["Q"]


# Start nets that compute what a net of the patched netlist does, in either
# polarity, though built another way: candidates by simulation, kept only
# where proved.
def functional_matches(start, new, changed):
    graph = new.graph
    cone = set()
    stack = [new.pins[inst][pin] for inst, _, pins in changed for pin in pins if pin in new.pins[inst]]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        source = new.driver.get(net)
        if source and source[0] and new.kind(source[0]) == "logic":
            stack.extend(net for pin, net in new.pins[source[0]].items()
                         if new.direction(new.masters[source[0]], pin) != "OUTPUT")
    by_value = {}
    for net in start.driver:
        literal = start.literal(net)
        by_value.setdefault(graph.value(literal), literal)
    known = {start.literal(net) for net in start.driver}
    pairs = []
    for net in sorted(cone):
        literal = new.literal(net)
        if literal in known or literal ^ 1 in known or literal in dict(pairs):
            continue
        value = graph.value(literal)
        if value in by_value:
            pairs.append((literal, by_value[value]))
        elif value ^ graph.mask in by_value:
            pairs.append((literal, by_value[value ^ graph.mask] ^ 1))
    proved = prove_equal(graph, pairs)
    return {pairs[index][0]: pairs[index][1] for index in proved}


def make_plan(start, new, cells, changed, wide, matches):
    # Two rounds: the first gives the new cells their places, the second
    # takes the nearest copy of each buffered net from there.
    patch, _ = plan_patch(start, new, cells, changed, {}, wide, matches)
    places = seed_places(start, patch)
    for _ in range(2):
        patch, neighbours = plan_patch(start, new, cells, changed, places, wide, matches)
        places = seed_places(start, patch)
    return patch, neighbours, places, sweep(start, patch)


def patch_area(start, cells, patch, removed):
    added = sum(cells[master].area for master, _ in patch.added.values())
    return added - sum(cells[start.masters[inst]].area for inst in removed)


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True, help="release 1.0 synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--start", required=True, help="connections of the start database")
    parser.add_argument("--start-arrivals", required=True, help="arrivals in the start database")
    parser.add_argument("--patched-arrivals", required=True, help="arrivals in the patched netlist")
    parser.add_argument("--budget", type=float, help="area budget in um2")
    parser.add_argument("--plan", help="patch plan for the database")
    parser.add_argument("--cells", help="list of added and removed cells")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    graph = Graph()
    start = read_connections(args.start, Netlist("start", graph, cells, {}))
    old = read_verilog(args.old, Netlist("old", graph, cells, start.directions))
    new = read_verilog(args.new, Netlist("new", graph, cells, start.directions))
    start.read_arrivals(args.start_arrivals)
    new.read_arrivals(args.patched_arrivals)

    changed, ports, gone, restructured = compare_synthesis(old, new)
    print(f"{len(new.registers())} registers and clock gates in the patched netlist, "
          f"{restructured} pins restructured with the same function")
    for inst, kind, pins in changed:
        print(f"changed {kind:4} {inst} {' '.join(pins)}")
    for port in ports:
        print(f"changed port {port}")
    if gone:
        raise SystemExit(f"FAIL patch: registers {' '.join(gone)} are gone from the patched netlist")
    missing = [inst for inst, kind, _ in changed if kind == "cone" and inst not in start.masters]
    if missing:
        raise SystemExit(f"FAIL patch: {' '.join(missing)} not in the start database")

    matches = functional_matches(start, new, changed)
    print(f"{len(matches)} nets of the patched netlist proved equal to start nets of another structure")

    # Each register word is patched either by copying its cones whole or by
    # extending wide start nets where they cover a new function (a read
    # multiplexer with one more word, say). The choice with the smaller area
    # is kept, word by word.
    wide = set()
    patch, neighbours, places, removed = make_plan(start, new, cells, changed, wide, matches)
    area = patch_area(start, cells, patch, removed)
    print(f"whole cones copied: {area:.1f} um2")
    for name in sorted({word(inst) for inst, _, _ in changed}):
        trial = make_plan(start, new, cells, changed, wide | {name}, matches)
        trial_area = patch_area(start, cells, trial[0], trial[3])
        print(f"{name} from wide start nets: {trial_area:.1f} um2")
        if trial_area < area - 0.1:
            wide.add(name)
            area = trial_area
            patch, neighbours, places, removed = trial
    chains = trace_chains(start)
    lengths_before = [len(chain) for chain in chains]
    stitched = stitch(start, patch, chains, places)

    # Area: new cells at their synthesis size, flops as their scan twin.
    added_area = sum(cells[master].area for master, _ in patch.added.values())
    removed_area = sum(cells[start.masters[inst]].area for inst in removed)
    by_master = defaultdict(int)
    for master, _ in patch.added.values():
        by_master[master] += 1
    print(f"reused start nets: {len(patch.reused)}, new inverters: {patch.inverted}, "
          f"inverters taken into a gate: {patch.absorbed}, "
          f"functions built from wider start nets: {patch.composed}")
    for (inst, pin), neighbour in sorted(neighbours.items()):
        print(f"shared {inst}/{pin} with {neighbour}")
    print("added cells: " + ", ".join(f"{count} {master}" for master, count in sorted(by_master.items())))
    print(f"scan chains {' '.join(map(str, lengths_before))} -> {' '.join(str(len(c)) for c in chains)}")
    print(f"added {len(patch.added)} cells {added_area:.1f} um2, removed {len(removed)} cells {removed_area:.1f} um2")
    net_area = added_area - removed_area
    verdict = "PASS"
    if args.budget is not None:
        verdict = "PASS" if net_area <= args.budget else "FAIL"
        print(f"{verdict} patch area {net_area:.1f} um2 against a budget of {args.budget:.1f} um2")

    if args.plan:
        write_plan(args.plan, start, patch, removed, places)
    if args.cells:
        with open(args.cells, "w") as out:
            for inst in sorted(patch.added):
                out.write(f"added {inst} {patch.added[inst][0]}\n")
            for inst in sorted(removed):
                out.write(f"removed {inst} {start.masters[inst]}\n")
    return 0 if verdict == "PASS" else 1


def write_plan(path, start, patch, removed, places):
    def raw(name):
        if name in start.raw:
            return start.raw[name]
        return escaped(name)

    with open(path, "w") as out:
        for net in patch.added_nets:
            out.write(f"net {raw(net)}\n")
        for inst, (master, _) in sorted(patch.added.items()):
            x, y = places[inst]
            out.write(f"cell {raw(inst)} {master} {x:.3f} {y:.3f}\n")
        for inst, pin, net in patch.disconnect:
            out.write(f"disconnect {raw(inst)} {pin}\n")
        for inst, pin, net in patch.connect:
            out.write(f"connect {raw(inst)} {pin} {raw(net)}\n")
        for inst in removed:
            out.write(f"remove {raw(inst)}\n")


if __name__ == "__main__":
    sys.exit(main())
