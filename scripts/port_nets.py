#!/usr/bin/env python3
import argparse
import re
import sys

from def_reader import read_def, read_lefs

CASE_ANALYSIS = re.compile(r"^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?([^\]}]+)\}?\]")


def constant_ports(sdc_paths):
    ports = set()
    for path in sdc_paths:
        with open(path) as handle:
            for line in handle:
                match = CASE_ANALYSIS.match(line)
                if match:
                    ports.update(match.group(1).split())
    return ports


# A port buffer has one signal input and one signal output, so buffers,
# inverters and delay cells count, as hold and timing repair may swap them.
def is_buffer(macro):
    return len(macro.signal_pins("INPUT")) == 1 and len(macro.signal_pins("OUTPUT")) == 1


def is_diode(macro):
    return "ANTENNACELL" in macro.kind


def check_level(def_path, macros, sdcs):
    design = read_def(def_path)
    level = design.name
    if level not in sdcs:
        raise SystemExit(f"FAIL port-nets {level}: no constraints given for the level")
    constants = constant_ports(sdcs[level])
    faults = []
    counts = {"INPUT": 0, "OUTPUT": 0}
    unloaded = []
    free = []

    for port, (net, direction) in sorted(design.ports.items()):
        if direction not in counts:
            continue
        connections = [c for c in design.nets.get(net, []) if c != ("PIN", port)]
        other_ports = [pin for component, pin in connections if component == "PIN"]
        cells = []
        for component, pin in connections:
            if component == "PIN":
                continue
            if component not in design.components:
                faults.append(f"{port}: net {net} names {component}, which is not placed")
                continue
            macro = macros.get(design.components[component].master)
            if macro is None:
                raise SystemExit(f"FAIL port-nets {level}: no LEF for {design.components[component].master}")
            if not is_diode(macro):
                cells.append((component, pin, macro))
        if other_ports:
            faults.append(f"{port}: net {net} also reaches port {' '.join(other_ports)}")

        if direction == "INPUT" and port in constants:
            free.append(f"{port} ({len(cells)} {'cell' if len(cells) == 1 else 'cells'})")
            continue
        counts[direction] += 1
        if direction == "OUTPUT":
            drivers = [c for c in cells if c[2].pins.get(c[1], ("",))[0] == "OUTPUT"]
            others = [c for c in cells if c not in drivers]
            if len(drivers) != 1 or not is_buffer(drivers[0][2]):
                names = " ".join(f"{c[0]}/{c[1]}" for c in drivers) or "nothing"
                faults.append(f"output {port} is driven by {names}, not by one port buffer")
            for component, pin, macro in others:
                faults.append(f"output {port}: {component}/{pin} ({macro.name}) loads the net behind its port buffer")
        else:
            if not cells:
                unloaded.append(port)
            for component, pin, macro in cells:
                if not is_buffer(macro) or macro.pins.get(pin, ("",))[0] != "INPUT":
                    faults.append(f"input {port}: {component}/{pin} ({macro.name}) loads the port net, not a port buffer")

    print(f"{level}: {counts['INPUT']} inputs and {counts['OUTPUT']} outputs checked")
    if free:
        print(f"  held constant by the constraints, not port-buffered: {', '.join(free)}")
    if unloaded:
        print(f"  inputs without a load: {' '.join(unloaded)}")
    return level, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL=SDC")
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()

    sdcs = {}
    for entry in args.sdc:
        level, _, path = entry.partition("=")
        sdcs.setdefault(level, []).append(path)
    macros = read_lefs(args.lef)
    failed = 0
    for path in args.defs:
        level, faults = check_level(path, macros, sdcs)
        for fault in faults[:20]:
            print(f"FAIL port-nets {level}: {fault}")
        if len(faults) > 20:
            print(f"FAIL port-nets {level}: {len(faults) - 20} more faults")
        if faults:
            failed += 1
        else:
            print(f"PASS port-nets {level}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
