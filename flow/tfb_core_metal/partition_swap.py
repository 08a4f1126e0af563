import pya

# The top's own layout and its kit cells stay as release 2.0 streamed them.
# Only the partition's cell is cleared and drawn again from the partition's
# new GDS, its children matched by name, and cells the top lacks are added.
layout = pya.Layout()
layout.read(top)
target = layout.cell("tfb_channel")
instances = [instance for instance in layout.top_cell().each_inst() if instance.cell.name == "tfb_channel"]
if target is None or len(instances) != 4:
    raise RuntimeError(f"{top}: {len(instances)} partition instances, expected 4")

source_layout = pya.Layout()
source_layout.read(partition)
source = source_layout.top_cell()
if source.name != "tfb_channel":
    raise RuntimeError(f"{partition}: top cell {source.name}, expected tfb_channel")

target.clear()
added = 0
for layer in source_layout.layer_indexes():
    target.shapes(layout.layer(source_layout.get_info(layer))).insert(source.shapes(layer))

# Child cells by name, the kit's cells already in the top kept as they are
children = {}
for instance in source.each_inst():
    name = instance.cell.name
    if name not in children:
        child = layout.cell(name)
        if child is None:
            child = layout.create_cell(name)
            child.copy_tree(instance.cell)
            added += 1
        children[name] = child.cell_index()
    copy = instance.cell_inst.dup()
    copy.cell_index = children[name]
    if instance.prop_id:
        target.insert(copy, layout.properties_id(source_layout.properties(instance.prop_id)))
    else:
        target.insert(copy)

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"{output}: partition cell from {partition}, {len(instances)} instances, "
      f"{added} cells added to the top")
