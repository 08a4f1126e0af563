#!/usr/bin/env python3
import argparse
import re
import sys

SUFFIX = "__cell"
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def rename_netlist(source, target):
    with open(source) as handle:
        lines = handle.readlines()

    nets = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            nets.add(plain(match.group(1)))

    clashing = set()
    output = []
    for line in lines:
        match = INSTANCE.match(line)
        if match and match.group(2) not in KEYWORDS and plain(match.group(3)) in nets:
            name = match.group(3)
            clashing.add(plain(name))
            renamed = f"{name}{SUFFIX} " if name.startswith("\\") else f"{name}{SUFFIX}"
            line = f"{match.group(1)}{match.group(2)} {renamed}{match.group(4)}{line[match.end():]}"
        output.append(line)

    with open(target, "w") as handle:
        handle.writelines(output)
    return clashing


def spef_plain(name):
    return name.replace("\\", "")


def rename_spef(source, target, clashing):
    with open(source) as handle:
        lines = handle.read().split("\n")

    # Indices used for an instance pin (INDEX:PIN) rather than for an
    # internal node of a net (INDEX:NUMBER)
    instance_indices = set()
    for line in lines:
        instance_indices.update(re.findall(r"\*(\d+):[A-Za-z_]", line))

    renamed = 0
    in_map = False
    for number, line in enumerate(lines):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if not in_map or not line.strip():
            continue
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if not match:
            break
        if match.group(1) in instance_indices and spef_plain(match.group(2)) in clashing:
            lines[number] = f"{line}{SUFFIX}"
            renamed += 1
    if not in_map:
        sys.exit(f"{source} has no name map")

    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return renamed


# The layout tool names some buffers and tie cells after the net that they
# drive. An internal node of such a net (INDEX:12) in the SPEF then reads as
# a pin of the instance, and the timer drops the net's parasitics, so the
# instances get a suffix in copies of the netlist and its SPEF files.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("netlist_copy")
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("SPEF", "COPY"))
    args = parser.parse_args()

    clashing = rename_netlist(args.netlist, args.netlist_copy)
    print(f"{args.netlist}: {len(clashing)} instances share a net's name")
    for source, target in args.spef:
        count = rename_spef(source, target, clashing)
        print(f"{source}: {count} of them renamed in the name map")
    return 0


if __name__ == "__main__":
    sys.exit(main())
