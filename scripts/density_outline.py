import pya

# A copy of the layout with the top cell's outline (189/4) drawn again as prBoundary (189/0),
# which the kit's density deck takes as the chip's area and as the bound of its windows. The
# copy is for that deck alone and is not delivered.
design = pya.Layout()
design.read(input_gds)
top = design.top_cell()
outline_index = design.find_layer(189, 4)
outline = pya.Region(top.shapes(outline_index)) if outline_index is not None else pya.Region()
if outline.count() != 1:
    raise RuntimeError("density_outline: %d outline shapes in the top cell of %s" % (outline.count(), input_gds))
boundary_index = design.find_layer(189, 0)
if boundary_index is not None and not top.begin_shapes_rec(boundary_index).at_end():
    raise RuntimeError("density_outline: %s already holds prBoundary shapes" % input_gds)
top.shapes(design.layer(189, 0)).insert(outline)
design.write(output_gds)
print("density_outline: %s with its outline on 189/0, %.0f um2" % (output_gds, outline.area() * design.dbu ** 2))
