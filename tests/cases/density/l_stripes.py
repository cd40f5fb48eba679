import pya

# An L of 2.4 x 2.4 mm less its northeast quarter, with Metal2 stripes 4 um wide every 10 um
# inside it (40%). One copy takes the extent as its chip area, the other has the L drawn as
# prBoundary.
design = pya.Layout()
design.dbu = 0.001
top = design.create_cell("l_stripes")
outline = pya.DPolygon([pya.DPoint(0, 0), pya.DPoint(0, 2400), pya.DPoint(1200, 2400), pya.DPoint(1200, 1200),
                        pya.DPoint(2400, 1200), pya.DPoint(2400, 0)])
inside = pya.Region(outline.to_itype(design.dbu))
stripes = pya.Region()
for x in range(0, 2400, 10):
    stripes.insert(pya.Box(x * 1000, 0, x * 1000 + 4000, 2400000))
top.shapes(design.layer(10, 0)).insert(stripes & inside)
top.shapes(design.layer(189, 4)).insert(inside)
design.write(output_dir + "/l_extent.gds")
top.shapes(design.layer(189, 0)).insert(inside)
design.write(output_dir + "/l_outline.gds")
