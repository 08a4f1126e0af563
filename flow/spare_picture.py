import os
import re

import pya

# SPARE MODULES
# Each module's outline, from the routed DEF, on a layer of its own.
sizes = {}
for lef in lefs.split(","):
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

modules = {}
units = 1000.0
placed = re.compile(r"^\s*- (spare_m\d+)_\S+ (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = placed.match(line)
        if not match:
            continue
        module, master, x, y, orient = match.groups()
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x0, y0 = int(x) / units, int(y) / units
        box = modules.setdefault(module, [x0, y0, x0 + cell_width, y0 + cell_height])
        box[0], box[1] = min(box[0], x0), min(box[1], y0)
        box[2], box[3] = max(box[2], x0 + cell_width), max(box[3], y0 + cell_height)
if not modules:
    raise RuntimeError("spare_picture: no spare module in " + def_file)

# Modules that a metal-only change uses, named by their cells in 'used'
used_modules = set()
if globals().get("used"):
    with open(used) as handle:
        for line in handle:
            match = re.match(r"(spare_m\d+)_", line.strip())
            if match:
                used_modules.add(match.group(1))
    if not used_modules or not used_modules <= set(modules):
        raise RuntimeError("spare_picture: the used spares in " + used + " are not modules of " + def_file)

# PICTURE
# The layers named in 'layers' (the cells' active area, and at the top the
# TopMetal2 straps), with the modules filled red over them.
shown = set(layers.split(","))
view = pya.LayoutView()
index = view.load_layout(gds, True)
view.load_layer_props(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

layout = view.cellview(index).layout()
top = view.cellview(index).cell
marker = layout.layer(pya.LayerInfo(1000, 0, "spare_modules"))
used_marker = layout.layer(pya.LayerInfo(1001, 0, "used_spare_modules"))
margin = float(margin)
for module, (x0, y0, x1, y1) in modules.items():
    target = used_marker if module in used_modules else marker
    top.shapes(target).insert(pya.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin))

layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if not node.has_children():
        node.visible = node.name in shown
    layer.next()
props = pya.LayerPropertiesNode()
props.source = "1000/0@%d" % (index + 1)
props.name = "spare modules"
props.fill_color = 0xe00000
props.frame_color = 0xe00000
props.dither_pattern = 0
props.width = 2
view.insert_layer(view.end_layers(), props)
if used_modules:
    props = pya.LayerPropertiesNode()
    props.source = "1001/0@%d" % (index + 1)
    props.name = "used spare modules"
    props.fill_color = 0x0040e0
    props.frame_color = 0x0040e0
    props.dither_pattern = 0
    props.width = 2
    view.insert_layer(view.end_layers(), props)

box = top.dbbox()
width = int(width)
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(output, width, height, 0, 0, 0, box, False)
print(f"{output}: {width} x {height}, {len(modules)} spare modules, {len(used_modules)} of them used")
