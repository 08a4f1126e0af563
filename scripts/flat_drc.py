"""The kit's DRC deck on the merged flat GDS.

The sign-off's drc runs at each level take the partitions and the kit's
SRAMs as black boxes, so the merged flat GDS of the hand-off is never run
through the deck as a whole. This check runs the kit's run_drc.py on it with
the main rules (no density, which needs fill, and no extra rules), then
sorts every marker by where it lies: inside an instance of one of the kit's
SRAMs, whose layout is the kit's and which no level's sign-off opens, or
anywhere else. Any marker outside the SRAMs fails the check.

  flat_drc.py check GDS TOPCELL WORKDIR PARTS
  flat_drc.py bad GDS     writes a layout with two Metal1 shapes too close
"""
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree

KIT_CELL = re.compile(r"^(RM|RSC)_IHPSG13_")
SRAM_MACRO = re.compile(r"^RM_IHPSG13_1P_\d+x\d+_c2_bm_bist$")


def fail(message):
    print("FAIL flat-drc: " + message)
    sys.exit(1)


def run_deck(gds, topcell, work, parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    runner = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
    if not os.path.isfile(runner):
        fail("the kit's run_drc.py is missing: " + runner)
    if not os.path.isfile(gds):
        fail(gds + " is missing")
    run_dir = os.path.join(work, "run")
    os.makedirs(run_dir, exist_ok=True)
    command = [sys.executable, runner, "--path=" + os.path.abspath(gds), "--topcell=" + topcell,
               "--mp=" + str(parts), "--no_density", "--disable_extra_rules",
               "--run_dir=" + os.path.abspath(run_dir)]
    with open(os.path.join(work, "deck.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    # The runner exits 1 when it finds markers, which are sorted below.
    if status not in (0, 1):
        fail("the kit's deck stopped with exit %d (%s)" % (status, os.path.join(work, "deck.log")))
    # A run in several parts merges them into one report, a single part
    # writes its table's report alone.
    reports = [name for name in os.listdir(run_dir) if name.endswith("_full.lyrdb")]
    if not reports and parts == 1:
        reports = [name for name in os.listdir(run_dir) if name.endswith("_main.lyrdb")]
    if len(reports) != 1:
        fail("the deck left %d merged reports in %s" % (len(reports), run_dir))
    return os.path.join(run_dir, reports[0])


def sram_boxes(gds):
    """Boxes of the kit's SRAM instances, in um in the coordinates of each
    cell that places them at any depth."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    macros = {cell.cell_index() for cell in layout.each_cell() if SRAM_MACRO.match(cell.name)}
    holders = {cell.cell_index() for cell in layout.each_cell()
               if cell.cell_index() not in macros and macros & set(cell.called_cells())}

    def collect(cell, transform, found):
        for instance in cell.each_inst():
            index = instance.cell_index
            if index not in macros and index not in holders:
                continue
            array = instance.cell_inst
            for offset in ([db.Vector(0, 0)] if not instance.is_regular_array() else
                           [instance.a * i + instance.b * j for i in range(instance.na) for j in range(instance.nb)]):
                placed = transform * db.ICplxTrans(db.Trans(offset)) * array.cplx_trans
                if index in macros:
                    found.append(layout.cell(index).bbox().transformed(placed).to_dtype(layout.dbu))
                else:
                    collect(layout.cell(index), placed, found)

    boxes = {}
    for index in holders:
        found = []
        collect(layout.cell(index), db.ICplxTrans(), found)
        boxes[layout.cell(index).name] = found
    return boxes


def marker_points(item):
    text = " ".join(value.text or "" for value in item.iter("value"))
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text)]
    return list(zip(numbers[0::2], numbers[1::2]))


def check(gds, topcell, work, parts):
    os.makedirs(work, exist_ok=True)
    report = run_deck(gds, topcell, work, parts)
    try:
        root = xml.etree.ElementTree.parse(report).getroot()
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        fail("%s cannot be read (%s)" % (report, error))
    boxes = sram_boxes(gds)
    inside = collections.Counter()
    outside = collections.Counter()
    first_outside = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip()
        points = marker_points(item)
        if not points:
            fail("a marker of %s in %s has no coordinates" % (rule, cell))
        in_sram = KIT_CELL.match(cell) or all(
            any(box.left <= x <= box.right and box.bottom <= y <= box.top for box in boxes.get(cell, []))
            for x, y in points)
        if in_sram:
            inside[rule] += 1
        else:
            outside[rule] += 1
            first_outside.setdefault(rule, "%s at %.3f, %.3f" % (cell, points[0][0], points[0][1]))
    sram_count = sum(len(value) for value in boxes.values())
    print("flat-drc: %d SRAM instances placed in %d cells" % (sram_count, len(boxes)))
    for rule in sorted(inside):
        print("  inside the kit's SRAMs: %-24s %d markers" % (rule, inside[rule]))
    for rule in sorted(outside):
        print("  outside the SRAMs:      %-24s %d markers, first in %s" % (rule, outside[rule], first_outside[rule]))
    if sram_count == 0 and topcell.startswith("tfb_core"):
        fail("no SRAM instance was found in " + gds)
    if outside:
        fail("%d markers outside the kit's SRAMs in %d rules" % (sum(outside.values()), len(outside)))
    print("PASS flat-drc: no marker outside the kit's SRAMs (%d inside them)" % sum(inside.values()))


def bad(path):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("flat_drc_bad")
    metal1 = layout.layer(8, 0)
    cell.shapes(metal1).insert(db.Box(0, 0, 2000, 2000))
    cell.shapes(metal1).insert(db.Box(2100, 0, 4100, 2000))
    layout.write(path)


def main(argv):
    if len(argv) == 6 and argv[1] == "check":
        check(argv[2], argv[3], argv[4], int(argv[5]))
        return 0
    if len(argv) == 3 and argv[1] == "bad":
        bad(argv[2])
        return 0
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
