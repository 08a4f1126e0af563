#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

ROW = re.compile(r"^\s*(\w+)\s+(in|out)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\{([^}]*)\}\s*$")


SHIFT_ROW = re.compile(r"^\s*(\w+)\s+\{\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\}\s*$")


def read_budgets(path):
    groups = []
    shift = {}
    table = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("set tfb_channel_budgets {"):
                table = "budgets"
            elif line.startswith("set tfb_channel_shift_budgets {"):
                table = "shift"
            elif table and line.strip() == "}":
                table = None
            elif table and line.strip() and not line.strip().startswith("#"):
                match = (ROW if table == "budgets" else SHIFT_ROW).match(line)
                if not match:
                    sys.exit(f"FAIL budget-sources: {path} has a line that cannot be read: {line.rstrip()}")
                if table == "budgets":
                    name, direction, high, low, ports = match.groups()
                    groups.append((name, direction, float(high), float(low), ports.split()))
                else:
                    name, high, low = match.groups()
                    shift[name] = (float(high), float(low))
    if not groups:
        sys.exit(f"FAIL budget-sources: {path} holds no budgets")
    unknown = set(shift) - {group[0] for group in groups}
    if unknown:
        sys.exit(f"FAIL budget-sources: {path} has shift budgets for unknown groups {sorted(unknown)}")
    return groups, shift


def read_ports(paths):
    entries = []
    for path in paths:
        with open(path, "rb") as handle:
            entries += tomllib.load(handle).get("timing", {}).get("port", [])
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("budgets", help="the partition's budget file")
    parser.add_argument("configs", nargs="+", help="sign-off configuration and limits, in the order they are read")
    args = parser.parse_args()
    groups, shift = read_budgets(args.budgets)
    entries = read_ports(args.configs)

    # The first entry that matches a port in a mode binds each key, so every
    # port of a group must meet its own budget there, in both modes.
    problems = []
    checked = 0
    for mode in ("func", "shift"):
        for name, direction, high, low, patterns in groups:
            if mode == "shift" and name in shift:
                high, low = shift[name]
            key = "input_ns" if direction == "in" else "output_ns"
            for pattern in patterns:
                port = pattern.replace("[*]", "[0]")
                entry = next((entry for entry in entries if key in entry and mode in entry.get("modes", [mode])
                              and fnmatch.fnmatchcase(port, entry["name"])), None)
                if entry is None:
                    problems.append(f"{mode} {name}: no {key} entry matches {port}")
                    continue
                checked += 1
                if [float(value) for value in entry[key]] != [low, high]:
                    problems.append(f"{mode} {name}: {port} takes {key} = {entry[key]} from the entry "
                                    f"\"{entry['name']}\", against the budget [{low:g}, {high:g}]")
    for problem in problems:
        print(f"FAIL budget-sources {problem}")
    if problems:
        return 1
    print(f"PASS budget-sources {checked} port patterns of {len(groups)} groups in two modes agree with "
          f"{', '.join(args.configs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
