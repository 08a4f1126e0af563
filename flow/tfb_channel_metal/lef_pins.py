import argparse
import re
import sys


# MACRO AND PINS
# Each pin keeps its direction, use and port shapes. Antenna figures follow
# the wiring inside, which the patch may change, so they are only listed.
def read_lef(path):
    macro = {"size": None, "pins": {}}
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            macro["size"] = " ".join(words[1:4])
        elif words[0] == "PIN":
            pin = {"attributes": {}, "shapes": [], "antenna": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif pin is None:
            continue
        elif words[0] in ("DIRECTION", "USE", "SHAPE"):
            pin["attributes"][words[0]] = words[1]
        elif words[0].startswith("ANTENNA"):
            pin["antenna"].append(" ".join(words).rstrip(" ;"))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            coordinates = tuple(round(float(value), 3) for value in re.findall(r"-?\d+\.?\d*", line))
            pin["shapes"].append((layer, words[0], coordinates))
    return macro


def shift_pin(source, target, name):
    # A track to the east, for the check's bad input
    inside = False
    with open(target, "w") as out:
        for line in open(source):
            words = line.split()
            if words[:2] == ["PIN", name]:
                inside = True
            elif words[:2] == ["END", name]:
                inside = False
            elif inside and words and words[0] == "RECT":
                values = [float(value) for value in words[1:5]]
                values[0] += 0.48
                values[2] += 0.48
                line = line[:line.index("RECT")] + "RECT " + " ".join(f"{v:.2f}" for v in values) + " ;\n"
            out.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shift", help="write a copy of the second LEF with this pin moved")
    parser.add_argument("reference")
    parser.add_argument("patched")
    args = parser.parse_args()
    if args.shift:
        shift_pin(args.reference, args.patched, args.shift)
        return 0

    reference = read_lef(args.reference)
    patched = read_lef(args.patched)
    faults = []
    if reference["size"] != patched["size"]:
        faults.append(f"size {patched['size']} against {reference['size']}")
    for name in sorted(set(reference["pins"]) | set(patched["pins"])):
        if name not in patched["pins"]:
            faults.append(f"{name} is missing")
            continue
        if name not in reference["pins"]:
            faults.append(f"{name} is new")
            continue
        before, after = reference["pins"][name], patched["pins"][name]
        if before["attributes"] != after["attributes"]:
            faults.append(f"{name} is {after['attributes']}, was {before['attributes']}")
        if sorted(before["shapes"]) != sorted(after["shapes"]):
            faults.append(f"{name} has other shapes: {sorted(after['shapes'])[:2]}")
        if before["antenna"] != after["antenna"]:
            print(f"note: {name} has other antenna figures")
    for fault in faults:
        print(f"FAIL lef-pins: {fault}")
    if faults:
        return 1
    print(f"PASS lef-pins: {len(reference['pins'])} pins and the size equal release 2.0's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
