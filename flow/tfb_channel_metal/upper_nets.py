"""Start nets of the change that run on Metal5 or above in the start DEF."""
import re
import sys


def main():
    start_def, lost, gained, output = sys.argv[1:5]
    names = set()
    for path in (lost, gained):
        names.update(line.strip() for line in open(path) if line.strip())
    upper = []
    inside = False
    entry = []
    for line in open(start_def):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(entry)
            entry = []
            name = text.split()[1]
            if name in names and re.search(r"\b(Metal5|TopMetal\d)\b", text):
                upper.append(name)
    if not inside:
        sys.exit(f"FAIL upper-nets: no NETS section in {start_def}")
    with open(output, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(upper)))
    print(f"{len(upper)} start nets of the change run on Metal5: {' '.join(sorted(upper))}")


if __name__ == "__main__":
    main()
