#!/usr/bin/env python3
import argparse
import os
import re
import sys

MARKER = "release comparison from the manifests"

# Lines that carry the time of a run and nothing of the design
DATE_PREFIXES = {".spef": ("*DATE ",)}


def read_manifest(folder):
    path = os.path.join(folder, "manifest.txt")
    if not os.path.isfile(path):
        sys.exit(f"FAIL handoff-changes: {path} is missing, so hand that release off first")
    entries = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) != 2:
                sys.exit(f"FAIL handoff-changes: unreadable line in {path}: {line.rstrip()}")
            entries[words[1].strip()] = words[0]
    return entries


def without_dates(path):
    prefixes = DATE_PREFIXES.get(os.path.splitext(path)[1], ())
    with open(path, "rb") as handle:
        return [line for line in handle if not line.decode("latin-1").startswith(prefixes)]


# The read-back logs, pin lists and origin list describe the run, not the views.
def handed_off(name):
    return not name.startswith("readback/") and name != "origin.txt"


# A hand-off folder is named release_<major>_<minor>.
def release_of(folder):
    match = re.fullmatch(r"release_(\d+)_(\d+)", os.path.basename(os.path.normpath(folder)))
    if not match:
        sys.exit(f"FAIL handoff-changes: {folder} is not named release_<major>_<minor>, so name its release")
    return ".".join(match.groups())


def compare(old_folder, new_folder, new_release):
    old = read_manifest(old_folder)
    new = read_manifest(new_folder)
    rows = []
    for name in sorted(set(old) | set(new)):
        if not handed_off(name):
            continue
        if name not in old:
            rows.append((name, f"new in release {new_release}"))
        elif name not in new:
            rows.append((name, f"not in release {new_release}"))
        elif old[name] == new[name]:
            rows.append((name, "unchanged"))
        elif os.path.splitext(name)[1] in DATE_PREFIXES and \
                without_dates(os.path.join(old_folder, name)) == without_dates(os.path.join(new_folder, name)):
            rows.append((name, "the date line only"))
        else:
            rows.append((name, "changed"))
    return rows


def table(rows, old_release, new_release, begin, end):
    lines = [begin, "", ".. list-table::", "   :header-rows: 1", "",
             "   * - File", f"     - Release {new_release} against {old_release}"]
    for name, change in rows:
        lines += [f"   * - ``{name}``", f"     - {change}"]
    lines += ["", end]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", metavar="NOTES", help="fail unless the notes hold this table")
    action.add_argument("--write", metavar="NOTES", help="write the table into the notes")
    parser.add_argument("--old-release", help="the earlier release, by default from its folder's name")
    parser.add_argument("--new-release", help="the later release, by default from its folder's name")
    parser.add_argument("--marker", default=MARKER, help="the words of the table's begin and end comments")
    parser.add_argument("old", help="the earlier release's hand-off folder")
    parser.add_argument("new", help="the later release's hand-off folder")
    args = parser.parse_args()

    old_release = args.old_release or release_of(args.old)
    new_release = args.new_release or release_of(args.new)
    rows = compare(args.old, args.new, new_release)
    notes = args.check or args.write
    with open(notes) as handle:
        text = handle.read()
    begin = f".. begin {args.marker}"
    end = f".. end {args.marker}"
    if begin not in text or end not in text:
        sys.exit(f"FAIL handoff-changes: {notes} has no release comparison between its markers")
    start = text.index(begin)
    stop = text.index(end) + len(end)
    wanted = table(rows, old_release, new_release, begin, end)
    changed = sum(1 for _, change in rows if change != "unchanged")

    if args.write:
        with open(notes, "w") as handle:
            handle.write(text[:start] + wanted + text[stop:])
        print(f"handoff-changes: {notes} lists {len(rows)} files, {changed} of them not unchanged")
        return 0
    if text[start:stop] != wanted:
        print(f"FAIL handoff-changes: the table in {notes} is not that of the manifests, so run make handoff-changes")
        return 1
    print(f"PASS handoff-changes: {notes} lists {len(rows)} files, {changed} of them not unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
