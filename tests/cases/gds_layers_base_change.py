import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# BASE AND TOP LAYERS
top.shapes(layout.layer(1, 0)).insert(pya.DBox(100.0, 100.0, 101.0, 101.0))

straps = top.shapes(layout.layer(126, 0))
if straps.is_empty():
    raise RuntimeError(f"no TopMetal1 shape in {top.name} of {source}")
strap = next(iter(straps.each()))
moved = str(strap.dbbox())
strap.transform(pya.DTrans(1.0, 0.0))

# ALLOWED LAYER
top.shapes(layout.layer(10, 0)).insert(pya.DBox(200.0, 200.0, 200.2, 205.0))

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"{target}: Activ box added, TopMetal1 shape at {moved} moved 1 um east, Metal2 box added")
