"""Strict antenna check of a flat GDS.

The kit's antenna deck takes a net as protected by a diode when any
diffusion joins it, even one that only a higher metal joins, and then holds
it to the with-diode limit (a ratio of 20,000). At the top, the gates and
drivers of a partition net lie inside the partition and the top's wires join
them on the upper metals, so the kit's deck passes antennas that the process
would see. This check runs a copy of the deck, derived at run time in the
build folder, in which a diffusion protects a gate only at the metals on
which it is already joined, and every net is held to the without-diode limit
(200). Any marker fails the check.

  strict_antenna.py check GDS TOPCELL WORKDIR
  strict_antenna.py bad GDS     writes a layout with one unprotected gate

The derived deck is never kept in the repository: it is rebuilt from the
kit's own deck by the three edits below, each of which must match exactly
once, so that a changed kit deck stops the check instead of passing it.
"""
import os
import subprocess
import sys
import time
import xml.etree.ElementTree


def fail(message):
    print("FAIL strict-antenna: " + message)
    sys.exit(1)


def kit_deck_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    if not os.path.isfile(os.path.join(path, "antenna.drc")):
        fail("the kit's antenna deck is missing under " + path)
    return path


# EDITS OF THE KIT'S DECK
# 1. The diode flag is always 0, so every net is judged with the limit for
#    nets without a diode.
# 2. and 3. Each layer's ratio is evaluated with the diffusion on the net as
#    the net stands at that layer: a net with more than 0.16 um2 of it
#    already joined counts 0 at that layer.
# 4. The deck finds its own rule files from its own folder.
def derive(text, deck_dir):
    edits = [
        ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
        ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }"),
        ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ]
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            fail("the kit's antenna deck holds %r %d times, not once" % (old, count))
        text = text.replace(old, new)
    lines = text.split("\n")
    places = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir =")]
    if len(places) != 1:
        fail("the kit's antenna deck sets script_dir %d times, not once" % len(places))
    lines[places[0]] = "script_dir = %r" % deck_dir
    return "\n".join(lines)


def read_report(path):
    if not os.path.isfile(path):
        fail("no report " + path)
    try:
        root = xml.etree.ElementTree.parse(path).getroot()
    except xml.etree.ElementTree.ParseError as error:
        fail("report %s does not parse: %s" % (path, error))
    categories = [c.findtext("name") for c in root.iter("category")]
    items = {}
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        items.setdefault(name, []).append(values)
    return categories, items


def check(gds, topcell, work):
    deck_dir = kit_deck_dir()
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(deck_dir, "antenna.drc")) as handle:
        deck = derive(handle.read(), deck_dir)
    deck_path = os.path.join(work, "strict_antenna.drc")
    with open(deck_path, "w") as handle:
        handle.write(deck)
    report = os.path.join(work, "strict_antenna.lyrdb")
    log = os.path.join(work, "strict_antenna.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    if not os.path.isfile(gds):
        fail("no layout " + gds)
    started = time.time()
    with open(log, "w") as handle:
        run = subprocess.run(["klayout", "-b", "-r", deck_path, "-rd", "input=" + os.path.abspath(gds),
                              "-rd", "topcell=" + topcell, "-rd", "report=" + os.path.abspath(report)],
                             stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - started) / 60
    if run.returncode != 0:
        fail("the deck stopped with exit code %d (%s)" % (run.returncode, log))
    categories, items = read_report(report)
    rules = [c for c in categories if c and c.startswith("Ant.")]
    # The deck writes every rule's category, used or not: a report without
    # the metal ratio rules is a run that did not finish.
    needed = ["Ant.b_" + m for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
    missing = [n for n in needed if n not in rules]
    if missing:
        fail("report lacks the rules " + ", ".join(missing))
    total = sum(len(v) for v in items.values())
    print("strict-antenna: %s, top cell %s, %d rules, %.0f minutes" % (gds, topcell, len(rules), minutes))
    for name in sorted(items):
        print("  %-18s %d markers" % (name, len(items[name])))
        for values in items[name][:5]:
            print("    " + "; ".join(v.strip() for v in values if v.strip())[:150])
    if total:
        fail("%d markers in %d rules (report %s)" % (total, len(items), report))
    print("PASS strict-antenna: no marker in %d rules" % len(rules))


# BAD INPUT
# One NMOS gate of 0.13 x 1.0 um whose poly joins a Metal1 plate of
# 10 x 10 um (ratio about 770), and a diffusion that joins the plate only
# through Metal2. The kit's deck counts that diffusion as a diode at every
# metal; the strict copy does not at Metal1.
def bad(path):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("strict_antenna_bad")
    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))
    # gate: Activ under a GatPoly stripe, poly run out to a contact pad
    box(1, 0.0, 0.0, 0.30, 1.0)
    box(5, 0.085, -0.30, 0.215, 1.60)
    box(5, 0.0, 1.30, 0.50, 1.80)
    box(6, 0.17, 1.47, 0.33, 1.63)
    box(8, -5.0, 1.30, 5.0, 11.30)
    # Via1 from the plate to a Metal2 strap that reaches the diffusion
    box(19, 4.0, 10.0, 4.19, 10.19)
    box(10, 3.8, 9.8, 20.4, 10.4)
    box(19, 20.0, 10.0, 20.19, 10.19)
    box(8, 19.8, 9.8, 20.4, 10.4)
    # diffusion with its contact, 1 x 1 um, n type (no pSD)
    box(1, 19.6, 9.6, 20.6, 10.6)
    box(6, 20.02, 10.02, 20.18, 10.18)
    layout.write(path)


def main(argv):
    if len(argv) == 5 and argv[1] == "check":
        check(argv[2], argv[3], argv[4])
    elif len(argv) == 3 and argv[1] == "bad":
        bad(argv[2])
    else:
        print(__doc__)
        sys.exit(2)


if __name__ == "__main__":
    main(sys.argv)
