#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BEGIN = ".. begin tables from the LEF"
END = ".. end tables from the LEF"
EDGES = ("west", "north", "south", "east")


def parse_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        sys.exit(f"{path}: no MACRO with a SIZE")

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    if y2 >= height - 0.001:
        return "north"
    if y1 <= 0.001:
        return "south"
    if x1 <= 0.001:
        return "west"
    if x2 >= width - 0.001:
        return "east"
    return "inside"


# Channel pins go by channel, every other pin by its bus.
def group_of(name):
    channel = re.match(r"^((?:adc|dac)\d+)_", name)
    if channel:
        return f"{channel.group(1)}_*"
    return re.sub(r"\[\d+\]$", "", name)


def bus_label(group, names):
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", " ".join(names))]
    if group.endswith("*") or not indices:
        return group
    return f"{group}[{max(indices)}:{min(indices)}]"


def number(value):
    return f"{value:.2f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def tables(core_lef, channel_lef):
    lines = []

    # OUTLINE
    rows = []
    for path in (core_lef, channel_lef):
        macro, width, height, _ = parse_lef(path)
        rows.append([f"``{macro}``", number(width), number(height)])
    lines += list_table(["Level", "Width (um)", "Height (um)"], rows)
    lines.append("")

    # SIGNAL PINS
    macro, width, height, pins = parse_lef(core_lef)
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            edge = edge_of(box, width, height)
            along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
            size = f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}"
            groups[(edge, group_of(name), layer)].append((along, name, size))

    rows = []
    for (edge, group, layer), shapes in groups.items():
        names = sorted({name for _, name, _ in shapes})
        sizes = sorted({size for _, _, size in shapes})
        positions = [along for along, _, _ in shapes]
        rows.append((EDGES.index(edge) if edge in EDGES else len(EDGES), min(positions),
                     [edge, f"``{bus_label(group, names)}``", str(len(names)), layer, ", ".join(sizes),
                      number(min(positions)), number(max(positions))]))
    rows.sort(key=lambda row: (row[0], row[1]))
    lines += list_table(["Edge", "Pins", "Count", "Layer", "Shape (um)", "From (um)", "To (um)"],
                        [row[2] for row in rows])
    lines.append("")

    # SUPPLY PINS
    rows = []
    for name in sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")):
        by_layer = defaultdict(list)
        for layer, box in pins[name]["shapes"]:
            by_layer[layer].append(box)
        for layer in sorted(by_layer):
            boxes = by_layer[layer]
            horizontal = sum(box[2] - box[0] > box[3] - box[1] for box in boxes)
            direction = "horizontal" if horizontal == len(boxes) else "vertical" if horizontal == 0 else "mixed"
            widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for box in boxes})
            rows.append([f"``{name}``", layer, str(len(boxes)), direction,
                         ", ".join(number(value) for value in widths),
                         f"{number(min(box[0] for box in boxes))} to {number(max(box[2] for box in boxes))}",
                         f"{number(min(box[1] for box in boxes))} to {number(max(box[3] for box in boxes))}"])
    lines += list_table(["Net", "Layer", "Shapes", "Direction", "Width (um)", "x (um)", "y (um)"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("notes", help="the integration notes, with the marked section")
    parser.add_argument("core_lef")
    parser.add_argument("channel_lef")
    parser.add_argument("--check", action="store_true", help="compare only, and exit 1 on a difference")
    args = parser.parse_args()

    with open(args.notes) as handle:
        text = handle.read()
    match = re.search(rf"^{re.escape(BEGIN)}\n.*?^{re.escape(END)}$", text, re.M | re.S)
    if not match:
        sys.exit(f"{args.notes}: no section between '{BEGIN}' and '{END}'")

    section = "\n".join([BEGIN, ""] + tables(args.core_lef, args.channel_lef) + ["", END])
    if args.check:
        if match.group(0) != section:
            print(f"{args.notes}: the tables differ from {args.core_lef}")
            return 1
        return 0
    with open(args.notes, "w") as handle:
        handle.write(text[:match.start()] + section + text[match.end():])
    print(f"{args.notes}: tables written from {args.core_lef} and {args.channel_lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
