#!/usr/bin/env python3
"""Checks what release 2.0 must not disturb in releases 1.0 and 1.1.

Reads a worktree of release 1.1's commit after its own 'make signoff' and
'make handoff', and fails unless:
  - release 1.0's partition GDS has its hand-off checksum, in the manifest
    and on disk;
  - release 1.1's ECO GDS of the partition has its checksum;
  - release 1.1's frozen check kept ports, pins, pin order, outline,
    placement and netlist with the except counts of the release
    (214 placement changes, 674 netlist changes);
  - the four sign-off runs there (release 1.0's whole runs, release 1.1's
    release runs) gave SIGNOFF PASS.
Usage: release_1x_check.py TREE
"""
import hashlib
import json
import os
import sys

GDS_1_0 = "450f086785e2e734aa3ef257d1b444ccde3131f3df649ea1c99675e0375448c6"
GDS_1_1 = "1e390c3d9461792349eb27c72dea76c731d6f76577e0d038635ab2ecce9ecab3"
FROZEN_NOTES = ("placement: frozen.except allows 214 changes",
                "netlist: frozen.except allows 674 changes")
FROZEN_ITEMS = ("ports", "pins", "pin_order", "outline", "placement", "netlist", "listed")
RUNS = (("tfb_channel", False), ("tfb_core", False),
        ("tfb_channel_eco", True), ("tfb_core_eco", True))

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit("FAIL unparsed manifest line in %s: %r" % (path, line))
            table[fields[1]] = fields[0]
    return table


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    tree = sys.argv[1]
    build = os.path.join(tree, "build")

    rel_1_0 = manifest(os.path.join(build, "handoff", "release_1_0", "manifest.txt"))
    got = rel_1_0.get("tfb_channel/tfb_channel.gds")
    if got != GDS_1_0:
        fail("checksum of release 1.0's partition GDS in its manifest is %s, not %s" % (got, GDS_1_0))
    on_disk = sha256(os.path.join(build, "tfb_channel", "final", "tfb_channel.gds"))
    if on_disk != GDS_1_0:
        fail("checksum of release 1.0's partition GDS on disk is %s, not %s" % (on_disk, GDS_1_0))
    else:
        print("PASS checksum of release 1.0's partition GDS %s" % on_disk)

    rel_1_1 = manifest(os.path.join(build, "handoff", "release_1_1", "manifest.txt"))
    got = rel_1_1.get("tfb_channel/tfb_channel.gds")
    if got != GDS_1_1:
        fail("checksum of release 1.1's ECO GDS in its manifest is %s, not %s" % (got, GDS_1_1))
    on_disk = sha256(os.path.join(build, "release_1_1", "tfb_channel", "final", "tfb_channel.gds"))
    if on_disk != GDS_1_1:
        fail("checksum of release 1.1's ECO GDS on disk is %s, not %s" % (on_disk, GDS_1_1))
    else:
        print("PASS checksum of release 1.1's ECO GDS %s" % on_disk)

    for name, release in RUNS:
        path = os.path.join(build, "signoff", name, "report.json")
        with open(path) as handle:
            report = json.load(handle)
        verdict = report.get("verdict")
        if verdict != "PASS" or bool(report.get("release")) != release:
            fail("%s: verdict %s, release %s (wanted PASS, release %s)"
                 % (name, verdict, report.get("release"), release))
            continue
        count = sum(1 for check in report["checks"].values() if check["status"] == "pass")
        print("PASS %s: SIGNOFF PASS, %d checks%s" % (name, count, ", release run" if release else ""))

    path = os.path.join(build, "signoff", "tfb_channel_eco", "report.json")
    with open(path) as handle:
        frozen = json.load(handle)["checks"]["frozen"]
    items = {item["name"]: item for item in frozen["items"]}
    for name in FROZEN_ITEMS:
        item = items.get(name)
        if item is None or item["status"] != "pass" or not item["text"].startswith("0 "):
            fail("release 1.1's frozen item %s: %s" % (name, item))
    for note in FROZEN_NOTES:
        if note not in frozen["notes"]:
            fail("release 1.1's frozen check lacks the note '%s' (has %s)" % (note, frozen["notes"]))
    if not failures:
        print("PASS release 1.1's frozen counts: %s" % "; ".join(frozen["notes"]))

    if failures:
        print("FAIL releases 1.0 and 1.1: %d differences" % len(failures))
        return 1
    print("PASS releases 1.0 and 1.1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
