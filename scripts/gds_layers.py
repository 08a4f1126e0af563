import os
import re
import sys
import time
import xml.etree.ElementTree

import pya


def fail(message):
    print("FAIL gds-layers: " + message)
    sys.exit(1)


# ARGUMENTS
# Both files and the kit's layer properties are given with -rd. An empty
# allowed list lets no layer differ.
for name in ("start", "final", "layer_names"):
    if name not in globals():
        fail("no " + name + " given (-rd " + name + "=...)")
allow = globals().get("allow", "")
report = globals().get("report", "")
threads = int(globals().get("threads", "1"))
started = time.time()

if report and os.path.exists(report):
    os.remove(report)

# LAYER NAMES
names = {}
try:
    properties = xml.etree.ElementTree.parse(layer_names).getroot()
except (OSError, xml.etree.ElementTree.ParseError) as error:
    fail(f"cannot read the layer names from {layer_names}: {error}")
for entry in properties.iter("properties"):
    source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
    label = entry.findtext("name", "").strip()
    if source and label:
        names.setdefault((int(source.group(1)), int(source.group(2))), label)
if not names:
    fail("no named layer in " + layer_names)


def layer_name(key):
    return names.get(key, "unnamed")


def mask_name(key):
    return names[key].split(".")[0] if key in names else f"{key[0]}/{key[1]}"


# ALLOWED LAYERS
# A bare name (Metal2) takes in every datatype of its layer, so drawing,
# pin, text and fill shapes of one mask all count as that mask. A dotted
# name (Metal2.pin) or a number (10/2) takes in one datatype only.
allowed = set()
for word in allow.replace(",", " ").split():
    if re.fullmatch(r"\d+/\d+", word):
        allowed.add(tuple(int(part) for part in word.split("/")))
        continue
    matched = [key for key, label in names.items() if word in (label, label.split(".")[0])]
    if not matched:
        fail(f"allowed layer {word} is not in {layer_names}")
    allowed.update(matched)
    allowed.update((key[0], None) for key in matched if "." not in word)


def is_allowed(key):
    return key in allowed or (key[0], None) in allowed


# READ BOTH FILES
def read(path):
    if not os.path.isfile(path):
        fail("no file " + path)
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops)})")
    return layout, tops[0]


start_layout, start_top = read(start)
final_layout, final_top = read(final)

if start_top.name != final_top.name:
    fail(f"top cells differ, {start_top.name} in {start} and {final_top.name} in {final}")
if start_layout.dbu != final_layout.dbu:
    fail(f"database units differ, {start_layout.dbu} and {final_layout.dbu} um")
if start_top.bbox() != final_top.bbox():
    fail(f"bounding boxes of {start_top.name} differ, {start_top.dbbox()} and {final_top.dbbox()}")
print(f"{start_top.name}: {start_top.dbbox()} um in both files")


# LAYER BY LAYER
# Polygons, boxes and paths are compared as merged regions, so a shape
# that is cut, joined or moved to another cell without changing the mask
# gives no difference. Texts have no area, so each one becomes a small box
# that carries its string, and a text counts as changed when no text of the
# same string sits at the same point in the other file.
def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    return index if index is not None else layout.layer(key[0], key[1])


store = pya.DeepShapeStore()
store.threads = threads
keys = sorted({(info.layer, info.datatype) for layout in (start_layout, final_layout)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})
changed = []
lines = []
for key in keys:
    start_shapes = start_top.begin_shapes_rec(layer_index(start_layout, key))
    final_shapes = final_top.begin_shapes_rec(layer_index(final_layout, key))

    difference = (pya.Region(start_shapes, store) ^ pya.Region(final_shapes, store)).merged()
    area = difference.area() * start_layout.dbu ** 2
    shapes = difference.count()

    start_shapes.shape_flags = pya.Shapes.STexts
    final_shapes.shape_flags = pya.Shapes.STexts
    start_texts = pya.Texts(start_shapes, store).polygons(1, "text")
    final_texts = pya.Texts(final_shapes, store).polygons(1, "text")
    same = pya.Region.SamePropertiesConstraint
    texts = (start_texts.not_(final_texts, same).count()
             + final_texts.not_(start_texts, same).count())

    if shapes or texts:
        changed.append(key)
        line = (f"{layer_name(key):<20} {key[0]}/{key[1]:<6} {area:14.3f} um2 {shapes:8d} shapes {texts:6d} texts  "
                + ("allowed" if is_allowed(key) else "not allowed"))
        print(line)
        lines.append(line)

# SUMMARY
masks = sorted({mask_name(key) for key in changed})
summary = (f"{len(changed)} of {len(keys)} layers differ"
           + (f" on masks {' '.join(masks)}" if changed else "")
           + f" ({time.time() - started:.0f} s)")
print(summary)
if report:
    with open(report, "w") as handle:
        handle.write("\n".join(lines + [summary]) + "\n")

outside = [f"{layer_name(key)} {key[0]}/{key[1]}" for key in changed if not is_allowed(key)]
if outside:
    fail("layers outside the allowed list differ: " + ", ".join(outside))
print(f"PASS gds-layers {start_top.name}: {len(changed)} of {len(keys)} layers differ, all allowed")
