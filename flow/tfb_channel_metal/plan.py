"""Plan of the late-strobe change on the routed partition, from its cells and nets."""
import argparse
import collections
import csv
import math
import re
import sys

# LOGIC
# Register side: the 0x05 decode, the write with its hold mux, and the read
# term, which acts only where the read value does: not while a late MEM_DATA
# answer is given (data_waiting with the memory idle).
# Each gate: name, kind, inputs by pin, output pin. Signals in capitals come
# from the database, HI is the module's tie-high net.
REGISTER_GATES = [
    ("addr_76", "nor2", {"A": "A7", "B": "A6"}, "Y"),
    ("addr_54", "nor2", {"A": "A5", "B": "A4"}, "Y"),
    ("addr_31", "nor2", {"A": "A3", "B": "A1"}, "Y"),
    ("addr_high", "nand2", {"A": "addr_76", "B": "addr_54"}, "Y"),
    ("addr_20", "nand2", {"A": "A2", "B": "A0"}, "Y"),
    ("addr_low", "nor2", {"A": "addr_high", "B": "addr_20"}, "Y"),
    ("addr_05", "and2", {"A": "addr_low", "B": "addr_31"}, "X"),
    ("write_request", "and2", {"A": "SEL", "B": "WR"}, "X"),
    ("write_05_n", "nand2", {"A": "addr_05", "B": "write_request"}, "Y"),
    ("strobe_late_next", "mux2", {"A0": "WDATA0", "A1": "STROBE_LATE", "S": "write_05_n"}, "X"),
    ("read_05_n", "nand2", {"A": "STROBE_LATE", "B": "addr_05"}, "Y"),
    ("read_term", "aoi21", {"A1": "WAITING", "A2": "IDLE", "B1": "read_05_n"}, "Y"),
    ("read_data0", "mux2", {"A0": "READ_D0", "A1": "HI", "S": "read_term"}, "X"),
    ("strobe_late_drive", "buf", {"A": "STROBE_LATE"}, "X"),
]
# DAC side: the strobe mux ahead of the dac_phase register. kick_age[1] is
# kept inverted in the layout, so the age is 0 where age[0] is low and the
# register's output is high.
DAC_GATES = [
    ("age1_n", "inv", {"A": "AGE1_STORED"}, "Y"),
    ("age_zero", "nor2", {"A": "AGE0", "B": "age1_n"}, "Y"),
    ("phase_next", "mux2", {"A0": "PHASE_D", "A1": "age_zero", "S": "strobe_late_drive"}, "X"),
]
GATE_PINS = {"nor2": "Y", "nand2": "Y", "and2": "X", "or2": "X", "inv": "Y", "aoi21": "Y", "mux2": "X", "buf": "X"}
# What each spare does, for the integration notes
FUNCTIONS = {
    "addr_76": "NOR of address bits 7 and 6",
    "addr_54": "NOR of address bits 5 and 4",
    "addr_31": "NOR of address bits 3 and 1",
    "addr_high": "NAND of the NORs of address bits 7, 6 and 5, 4",
    "addr_20": "NAND of address bits 2 and 0",
    "addr_low": "NOR of the NANDs of address bits 7 to 4 and 2, 0",
    "addr_05": "address is 0x05",
    "write_request": "sel_pin AND wr_pin",
    "write_05_n": "write of 0x05, active low",
    "strobe_late_next": "hold mux ahead of the STROBE_LATE register",
    "read_05_n": "STROBE_LATE at address 0x05, active low",
    "read_term": "read term, blocked while a late MEM_DATA answer is given",
    "read_data0": "OR of the read term into reg_rdata[0]",
    "strobe_late_drive": "drive 4 buffer of STROBE_LATE to the DAC side",
    "age1_n": "kick age bit 1 from its inverted register",
    "age_zero": "kick age is 0",
    "phase_next": "strobe mux ahead of the dac_phase register",
}
MAX_FANOUT = 8  # Liberty's default_max_fanout
NET_NAMES = {"STROBE_LATE": "u_regs.strobe_late", "strobe_late_drive": "u_output.strobe_late"}


def load(path):
    insts = {}
    nets = collections.defaultdict(list)
    ports = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "I":
            x0, y0, x1, y1 = map(float, fields[3:7])
            pins = {}
            for item in fields[8:]:
                pin, net, direction = item.split("=")
                pins[pin] = net
                nets[net].append((fields[1], pin, direction))
            insts[fields[1]] = {"master": fields[2], "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "pins": pins}
        elif fields[0] == "P":
            ports[fields[1]] = fields[2]
            nets[fields[2]].append(("PORT", fields[1], fields[3]))
        else:
            sys.exit(f"FAIL plan: unread line {line.strip()}")
    return insts, dict(nets), ports


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("plan")
    parser.add_argument("spares")
    parser.add_argument("summary")
    args = parser.parse_args()
    insts, nets, ports = load(args.cells)

    def where(name):
        return (insts[name]["x"], insts[name]["y"])

    def register(pattern):
        found = [name for name in insts if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"FAIL plan: {len(found)} registers match {pattern}")
        return found[0]

    def driver(net):
        for name, pin, direction in nets.get(net, []):
            if direction == "OUTPUT" or (name == "PORT" and direction == "INPUT"):
                return name, pin
        return None, None

    # START SIGNALS
    cells = {}
    for bit in range(8):
        cells[f"A{bit}"] = register(rf"u_regs\.addr_pin\\\[{bit}\\\]\$_DFF.*")
    cells["SEL"] = register(r"u_regs\.sel_pin\$_DFF.*")
    cells["WR"] = register(r"u_regs\.wr_pin\$_DFF.*")
    cells["WDATA0"] = register(r"u_regs\.wdata_pin\\\[0\\\]\$_DFF.*")
    cells["WAITING"] = register(r"u_regs\.data_waiting\$_DFF.*")
    cells["PENDING"] = register(r"u_regs\.read_pending\$_DFF.*")
    for bit in range(3):
        cells[f"FLIGHT{bit}"] = register(rf"u_regs\.read_flight\\\[{bit}\\\]\$_DFF.*")
    cells["AGE0"] = register(r"u_output\.kick_age\\\[0\\\]\$_DFF.*")
    cells["AGE1_STORED"] = register(r"u_output\.kick_age\\\[1\\\]\$_DFFE_PP1P_")
    read_register = register(r"u_regs\.reg_rdata\\\[0\\\]\$_DFF.*")
    phase_register = register(r"u_output\.dac_phase\$_DFF.*")
    signals = {key: insts[name]["pins"]["Q"] for key, name in cells.items()}

    # The memory's idle term is the NOR of read_pending and read_flight
    busy = {signals[key] for key in ("PENDING", "FLIGHT0", "FLIGHT1", "FLIGHT2")}
    idle = [name for name, inst in insts.items() if inst["master"].startswith("sg13g2_nor4_")
            and {net for pin, net in inst["pins"].items() if pin != "Y"} == busy]
    if len(idle) != 1:
        sys.exit(f"FAIL plan: {len(idle)} gates give the memory's idle term")
    signals["IDLE"] = insts[idle[0]]["pins"]["Y"]
    anchors_extra = {"IDLE": where(idle[0])}
    signals["READ_D0"] = insts[read_register]["pins"]["D"]
    signals["PHASE_D"] = insts[phase_register]["pins"]["D"]
    anchors = {key: where(name) for key, name in cells.items()}
    anchors["READ_D0"] = where(read_register)
    anchors["PHASE_D"] = where(phase_register)
    anchors.update(anchors_extra)
    for key in ("READ_D0", "PHASE_D"):
        if driver(signals[key])[0] is None:
            sys.exit(f"FAIL plan: no driver on {signals[key]}")

    # Liberty's fanout limit holds on every start net that gains a load
    def loads(net):
        return [item for item in nets.get(net, []) if item[2] == "INPUT" or (item[0] == "PORT" and item[2] == "OUTPUT")]

    used = {source for gates in (REGISTER_GATES, DAC_GATES) for _, _, inputs, _ in gates for source in inputs.values()}
    for key, net in signals.items():
        if key in used and key not in ("READ_D0", "PHASE_D") and len(loads(net)) >= MAX_FANOUT:
            sys.exit(f"FAIL plan: {net} has {len(loads(net))} loads already")

    # SPARE MODULES
    modules = collections.defaultdict(dict)
    for name, inst in insts.items():
        match = re.fullmatch(r"(spare_m\d+)_(\w+?)_(\d+)", name)
        if match:
            modules[match.group(1)][name] = inst
    centres = {module: (sum(i["x"] for i in members.values()) / len(members),
                        sum(i["y"] for i in members.values()) / len(members))
               for module, members in modules.items()}

    def nearest_modules(points, count):
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        ranked = sorted(centres, key=lambda module: distance(centres[module], centre))
        return ranked[:count], centre

    register_points = [anchors[key] for key in anchors if key not in ("AGE0", "AGE1_STORED", "PHASE_D")]
    dac_points = [anchors["AGE0"], anchors["AGE1_STORED"], anchors["PHASE_D"]]
    register_modules, register_centre = nearest_modules(register_points, 2)
    dac_modules, dac_centre = nearest_modules(dac_points, 1)
    if set(dac_modules) & set(register_modules):
        sys.exit("FAIL plan: the DAC side and the register side share a module")

    free = {}
    for module in register_modules + dac_modules:
        for name, inst in modules[module].items():
            kind = re.fullmatch(r"spare_m\d+_(\w+?)_\d+", name).group(1)
            free.setdefault((module, kind), []).append(name)

    # GATES TO SPARES
    # In order, each gate takes the free spare of its kind nearest to the
    # cells that its inputs come from, and its output pin goes to its loads.
    placed = dict(anchors)
    chosen = {}
    flop = None

    def take(kind, point, allowed):
        options = [name for module in allowed for name in free.get((module, kind), [])]
        if not options:
            sys.exit(f"FAIL plan: no free {kind} spare in {' '.join(allowed)}")
        best = min(options, key=lambda name: distance(where(name), point))
        for module in allowed:
            if best in free.get((module, kind), []):
                free[(module, kind)].remove(best)
        return best

    # The bit's flop sits among the register inputs it joins
    flop_point = register_centre
    flop = take("sdff", flop_point, register_modules)
    placed["STROBE_LATE"] = where(flop)
    for gates, allowed in ((REGISTER_GATES, register_modules), (DAC_GATES, dac_modules)):
        for name, kind, inputs, _ in gates:
            points = [placed[source] for source in inputs.values() if source in placed]
            point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            chosen[name] = take(kind, point, allowed)
            placed[name] = where(chosen[name])

    # CLOCK, RESET AND SCAN OF THE FLOP
    def is_buffer(name):
        master = insts[name]["master"]
        return "_buf_" in master or "dlygate" in master

    def reaches_port(net, forward, depth=0):
        # Through buffers and hold delay cells, as repair put them
        if depth > 6:
            return False
        if forward:
            for load, pin, direction in nets.get(net, []):
                if load == "PORT":
                    return True
                if load in insts and direction == "INPUT" and is_buffer(load):
                    if reaches_port(insts[load]["pins"]["X"], True, depth + 1):
                        return True
            return False
        source, _ = driver(net)
        if source == "PORT":
            return True
        return source in insts and is_buffer(source) and reaches_port(insts[source]["pins"]["A"], False, depth + 1)

    def is_port_register(name):
        pins = insts[name]["pins"]
        return reaches_port(pins.get("D", ""), False) or reaches_port(pins.get("Q", ""), True)

    def clock_root(net):
        # Back through the tree's buffers to the port or the first clock gate
        depth = 0
        while depth < 50:
            source, _ = driver(net)
            if source == "PORT":
                return "port", depth
            if source is None:
                return "none", depth
            if "gcp" in insts[source]["master"]:
                return "gate", depth
            net = insts[source]["pins"].get("A")
            if net is None:
                return "none", depth
            depth += 1
        return "none", depth

    # A leaf nearer the root than most arrives early, and the bit's reset
    # and scan enable, which arrive late in the cycle, would lose that much.
    ungated = {}
    for net in nets:
        if net.startswith("clknet_leaf"):
            root, depth = clock_root(net)
            if root == "port":
                ungated[net] = depth
    if not ungated:
        sys.exit("FAIL plan: no clock leaf without a gate")
    usual_depth = collections.Counter(ungated.values()).most_common(1)[0][0]
    leaves = {}
    for net, depth in ungated.items():
        sinks = [name for name, pin, _ in nets[net] if pin == "CLK" and name in insts]
        if depth != usual_depth or not sinks or len(loads(net)) >= MAX_FANOUT \
                or any(is_port_register(name) for name in sinks):
            continue
        points = [where(name) for name in sinks] + [where(driver(net)[0])]
        leaves[net] = min(distance(p, placed["STROBE_LATE"]) for p in points)
    if not leaves:
        sys.exit("FAIL plan: no clock leaf without a gate and port registers")
    leaf = min(leaves, key=leaves.get)

    def reset_root(net):
        seen = 0
        while seen < 50:
            source, _ = driver(net)
            if source in (None, "PORT") or "buf" not in insts[source]["master"]:
                return source
            net = insts[source]["pins"]["A"]
            seen += 1
        return None

    reference = insts[cells["SEL"]]["pins"]["RESET_B"]
    root = reset_root(reference)
    resets = {}
    for name, inst in insts.items():
        net = inst["pins"].get("RESET_B")
        if name.startswith("u_regs.") and net and not net.startswith("constant_") and reset_root(net) == root:
            if len(loads(net)) < MAX_FANOUT:
                resets[net] = min(resets.get(net, 1e9), distance(where(name), placed["STROBE_LATE"]))
    reset = min(resets, key=resets.get)

    links = []
    for name, inst in insts.items():
        scan_in = inst["pins"].get("SCD")
        if not scan_in or name.startswith("spare_"):
            continue
        source, pin = driver(scan_in)
        # A port register's output keeps its load, since its budget is fixed
        if source in insts and pin == "Q" and not source.startswith("spare_") and not is_port_register(source) \
                and len(loads(scan_in)) < MAX_FANOUT and len(loads(inst["pins"]["SCE"])) < MAX_FANOUT:
            cost = (distance(where(source), placed["STROBE_LATE"]) + distance(placed["STROBE_LATE"], where(name))
                    - distance(where(source), where(name)))
            links.append((cost, source, name))
    if not links:
        sys.exit("FAIL plan: no scan link")
    _, chain_from, chain_to = min(links)
    scan_enable = insts[chain_to]["pins"]["SCE"]

    # PLAN
    # Nets are created first, then each pin leaves its old net and joins the new one.
    actions = []
    new_nets = {}

    def net_of(signal):
        if signal in signals:
            return signals[signal]
        if signal not in new_nets:
            new_nets[signal] = NET_NAMES.get(signal, f"metal_{signal}")
        return new_nets[signal]

    hi_of = {}
    for name in chosen.values():
        module = re.match(r"spare_m\d+", name).group(0)
        hi_of[name] = f"{module}_hi"
    for gates in (REGISTER_GATES, DAC_GATES):
        for name, kind, inputs, out in gates:
            cell = chosen[name]
            for pin, source in inputs.items():
                actions.append(("connect", cell, pin, hi_of[cell] if source == "HI" else net_of(source)))
            actions.append(("connect", cell, out, net_of(name)))
    actions.append(("connect", flop, "D", net_of("strobe_late_next")))
    actions.append(("connect", flop, "Q", net_of("STROBE_LATE")))
    actions.append(("connect", flop, "CLK", leaf))
    actions.append(("connect", flop, "RESET_B", reset))
    actions.append(("connect", flop, "SCD", insts[chain_from]["pins"]["Q"]))
    actions.append(("connect", flop, "SCE", scan_enable))
    actions.append(("connect", chain_to, "SCD", net_of("STROBE_LATE")))
    actions.append(("connect", read_register, "D", net_of("read_data0")))
    actions.append(("connect", phase_register, "D", net_of("phase_next")))

    with open(args.plan, "w") as handle:
        for net in sorted(set(new_nets.values())):
            handle.write(f"net {net}\n")
        for action in actions:
            handle.write(" ".join(action) + "\n")

    used = sorted(set(chosen.values()) | {flop})
    with open(args.spares, "w") as handle:
        handle.write("# Spare cells that release 2.1's change uses\n")
        handle.write("\n".join(used) + "\n")

    functions = {cell: name for name, cell in chosen.items()}
    functions[flop] = "STROBE_LATE register"
    with open(args.summary, "w") as handle:
        handle.write(f"register side: modules {' '.join(register_modules)} nearest to ({register_centre[0]:.0f}, {register_centre[1]:.0f})\n")
        handle.write(f"DAC side: module {dac_modules[0]} nearest to ({dac_centre[0]:.0f}, {dac_centre[1]:.0f})\n")
        handle.write(f"clock leaf {leaf} ({leaves[leaf]:.1f} um, depth {usual_depth} as {len(leaves)} others), "
                     f"reset {reset}, scan enable {scan_enable}\n")
        handle.write(f"scan link {chain_from} -> {flop} -> {chain_to}\n")
        for cell in used:
            handle.write(f"{cell}\t{insts[cell]['master']}\t{insts[cell]['x']:.1f}\t{insts[cell]['y']:.1f}\t{functions[cell]}\n")
    with open(args.summary.replace(".txt", ".csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "x_um", "y_um", "function"])
        for cell in used:
            function = "STROBE_LATE register" if cell == flop else FUNCTIONS[functions[cell]]
            writer.writerow([cell, insts[cell]["master"], f"{insts[cell]['x']:.1f}", f"{insts[cell]['y']:.1f}", function])
    print(open(args.summary).read(), end="")
    print(f"{len(used)} spare cells, {len(new_nets)} new nets, {len(actions)} connections")


if __name__ == "__main__":
    main()
