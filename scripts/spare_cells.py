#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys

from def_reader import centre, read_def, read_lefs

SPARE_NAME = re.compile(r"^(spare_m\d+)_([a-z0-9]+)_(\d+)$")
TIE_KINDS = ("tiehi", "tielo")
TIE_FANOUT = 8  # the kit's Liberty limit, tie cells included
NOT_LOGIC = re.compile(r"fill|decap|tap|antenna|diode")


def is_standard_cell(component, macro):
    return (component.placed
            and macro.kind == "CORE"
            and not component.name.startswith("spare_")
            and not NOT_LOGIC.search(component.master))


def read_used(path):
    # One instance name a line; '#' starts a comment.
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.split("#", 1)[0].strip()
            if name:
                names.append(name)
    return names


def check_level(design_path, macros, limit, csv_dir, used_names):
    design = read_def(design_path)
    level = design.name
    faults = []

    missing = sorted({c.master for c in design.components.values() if c.master not in macros})
    if missing:
        raise SystemExit(f"FAIL spare-cells {level}: no LEF for {' '.join(missing[:5])}")

    # MODULES
    modules = {}
    kinds = {}
    for component in design.components.values():
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(component.name)
        if not match:
            faults.append(f"{component.name} is not named spare_mNNN_<kind>_<k>")
            continue
        module, kind, _ = match.groups()
        modules.setdefault(module, []).append(component)
        kinds.setdefault(kind, {}).setdefault(component.master, 0)
        kinds[kind][component.master] += 1
    cell_count = sum(len(cells) for cells in modules.values())
    print(f"{level}: {len(modules)} modules, {cell_count} spare cells")
    for kind in sorted(kinds):
        masters = ", ".join(f"{count} {master}" for master, count in sorted(kinds[kind].items()))
        print(f"  {kind:6s} {sum(kinds[kind].values()):5d}  ({masters})")
    if not modules:
        faults.append("no spare module")

    # SPARES IN USE
    # A metal-only change lists the spares that it wires in. Their inputs
    # and outputs are its own, so the tie and open-output items leave them
    # out. A listed name that is a spare cell at no level fails (main).
    spares = {cell.name for cells in modules.values() for cell in cells}
    used = spares & set(used_names)
    if used_names:
        print(f"  {len(used)} spare cells in use: {' '.join(sorted(used)) or 'none'}")

    # DISTANCE
    centres = {}
    for module, cells in modules.items():
        points = [centre(cell, macros[cell.master]) for cell in cells if cell.placed]
        if len(points) != len(cells):
            faults.append(f"{module} has unplaced cells")
        if points:
            centres[module] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst = (0.0, None, None, None)
    standard = 0
    for component in design.components.values():
        macro = macros[component.master]
        if not is_standard_cell(component, macro):
            continue
        standard += 1
        x, y = centre(component, macro)
        distance, module = min(((math.hypot(x - mx, y - my), name) for name, (mx, my) in centres.items()),
                               default=(math.inf, None))
        if distance > worst[0]:
            worst = (distance, component.name, (x, y), module)
    distance, cell, point, module = worst
    where = f"{cell} at ({point[0]:.1f}, {point[1]:.1f}) um, nearest {module}" if cell else "no standard cell"
    print(f"  largest distance from a standard cell to a module: {distance:.1f} um, {where} "
          f"({standard} standard cells, limit {limit:.0f} um)")
    if distance > limit:
        faults.append(f"{cell} lies {distance:.1f} um from the nearest module, over {limit:.0f} um")

    # TIES AND OPEN OUTPUTS
    inputs_checked = 0
    outputs_checked = 0
    for module, cells in sorted(modules.items()):
        for cell in cells:
            if cell.name in used:
                continue
            macro = macros[cell.master]
            kind = SPARE_NAME.match(cell.name).group(2)
            for pin in macro.signal_pins("OUTPUT"):
                net = design.pin_net.get((cell.name, pin))
                others = [c for c in design.nets.get(net, []) if c != (cell.name, pin)]
                if kind in TIE_KINDS:
                    if len(others) > TIE_FANOUT:
                        faults.append(f"{cell.name}/{pin} drives {len(others)} loads, over {TIE_FANOUT}")
                    continue
                outputs_checked += 1
                if others:
                    loads = " ".join("/".join(c) for c in others[:3])
                    faults.append(f"spare output {cell.name}/{pin} drives {loads} on {net}")
            for pin in macro.signal_pins("INPUT"):
                inputs_checked += 1
                net = design.pin_net.get((cell.name, pin))
                if net is None:
                    faults.append(f"spare input {cell.name}/{pin} is open")
                    continue
                drivers = []
                for component, other_pin in design.nets[net]:
                    if component == "PIN":
                        if design.ports.get(other_pin, (None, "INPUT"))[1] != "OUTPUT":
                            drivers.append(f"port {other_pin}")
                    elif component in design.components:
                        other = macros[design.components[component].master]
                        if other.pins.get(other_pin, ("",))[0] == "OUTPUT":
                            drivers.append(component)
                own_ties = [f"{module}_{kind}_" for kind in TIE_KINDS]
                if len(drivers) != 1 or not drivers[0].startswith(tuple(own_ties)):
                    faults.append(f"spare input {cell.name}/{pin} is not on a tie cell of {module} "
                                  f"({net} driven by {' '.join(drivers) or 'nothing'})")
    print(f"  {inputs_checked} spare inputs and {outputs_checked} spare outputs checked")

    # SPARE-CELL LIST
    os.makedirs(csv_dir, exist_ok=True)
    csv_path = os.path.join(csv_dir, f"spare_cells_{level}.csv")
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "instance", "cell", "x_um", "y_um", "orientation"])
        for module in sorted(modules):
            for cell in sorted(modules[module], key=lambda c: c.name):
                writer.writerow([level, cell.name, cell.master, f"{cell.x:.3f}", f"{cell.y:.3f}", cell.orient])
    print(f"  list of {cell_count} spare cells in {csv_path}")
    return level, faults, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, default=110.0)
    parser.add_argument("--csv-dir", default="build/checks")
    parser.add_argument("--used", help="file naming the spare cells that a metal-only change uses")
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    used_names = read_used(args.used) if args.used else []
    failed = 0
    all_spares = set()
    for path in args.defs:
        level, faults, spares = check_level(path, macros, args.limit, args.csv_dir, used_names)
        all_spares |= spares
        for fault in faults[:20]:
            print(f"FAIL spare-cells {level}: {fault}")
        if len(faults) > 20:
            print(f"FAIL spare-cells {level}: {len(faults) - 20} more faults")
        if faults:
            failed += 1
        else:
            print(f"PASS spare-cells {level}")
    unknown = [name for name in used_names if name not in all_spares]
    for name in unknown:
        print(f"FAIL spare-cells: listed spare {name} is a spare cell at no level checked")
    if unknown:
        failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
