import os
import pya

# Cells, macros and the upper metals show. The dense lower metals and the
# front end are left out, since at this scale they only grey the picture.
shown = {"Activ.drawing", "TopMetal1.drawing", "TopMetal2.drawing"}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if not node.has_children():
        node.visible = node.name in shown
    layer.next()

box = view.active_cellview().cell.dbbox()
width = int(width)
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(output, width, height, 0, 0, 0, box, False)
print(f"{output}: {width} x {height}")
