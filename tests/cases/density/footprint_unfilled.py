import pya

# The filled top with every fill shape (datatype 22) that overlaps one window taken out, from the
# top cell and from a copy of the block for each copy of it that the window overlaps, so that the
# other copies keep their fill.
WINDOW = 800.0

design = pya.Layout()
design.read(input_gds)
top = design.top_cell()
block_cell = design.cell(block)
left, bottom = [float(value) for value in window.split()]
area = pya.DBox(left, bottom, left + WINDOW, bottom + WINDOW).to_itype(design.dbu)
fill_layers = [index for index in design.layer_indexes() if design.get_info(index).datatype == 22]


def clear(cell, box):
    for index in fill_layers:
        shapes = cell.shapes(index)
        for shape in [shape for shape in shapes.each_overlapping(box)]:
            shapes.erase(shape)


clear(top, area)
copies = 0
for instance in [instance for instance in top.each_inst() if instance.cell_index == block_cell.cell_index()]:
    if not instance.bbox().overlaps(area):
        continue
    variant = design.create_cell("%s_unfilled_%d" % (block, copies))
    variant.copy_shapes(block_cell)
    variant.copy_instances(block_cell)
    clear(variant, instance.cplx_trans.inverted() * area)
    instance.cell_index = variant.cell_index()
    copies += 1

if copies == 0:
    raise RuntimeError("footprint_unfilled: no %s under the window at %s" % (block, window))
design.write(output_gds)
print("footprint_unfilled: fill taken out of %s and %d copies of %s" % (area.to_dtype(design.dbu), copies, block))
