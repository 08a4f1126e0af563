import pya

layout = pya.Layout()
layout.read(top)

# The partition's cell is read again from the partition's own GDS, so that
# the flat file carries its latest layout whatever the top was streamed with.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(partition, options)

top_cell = layout.top_cell()
opened = 0
for instance in list(top_cell.each_inst()):
    if instance.cell.name == "tfb_channel":
        instance.flatten(1)
        opened += 1

partition_cell = layout.cell("tfb_channel")
if partition_cell is not None and partition_cell.parent_cells() == 0:
    layout.delete_cell(partition_cell.cell_index())

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"{output}: {opened} partitions opened into {top_cell.name}, {layout.cells()} cells")
