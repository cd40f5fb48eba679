import json
import os
import pya

# Fill goes on datatype 22 of each layer, as plain shapes in the top cell. Sizes, spaces and
# clearances are the kit's rule values, read from its rule file.
rules = json.load(open(os.path.join(os.environ["PDK_ROOT"],
    "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")))["drc_rules"]

FILL = 22
NOFILL = 23
OUTLINE = (189, 4)
TRANS = (26, 0)

# Metal1 to Metal5 fill keeps 0.8 um from the level's own metal, about twice the kit's 0.42 um
# (MFil.c), to hold down the capacitance that it adds to signal nets.
METAL_CLEARANCE = 0.8

# LAYERS
# Name, layer, pattern, and the shapes that the fill keeps clear of, each with its clearance.
# The first of these is the layer itself, and cell outlines take its clearance too. Activ and the
# top metals take the kit's own boxes on a fixed grid. Metal1 to Metal5 are cut into tiles of the
# kit's largest fill width, since their free area between routes is mostly narrower than the
# kit's 5 x 2 um box. Metal1 fill lies in the channels and halos outside the cells and between
# the rails of filler cells, and its tiles are 0.6 um apart instead of the kit's 1.2 um, which the
# top's Metal1 needed to reach 35% over the L.
layers = [
    ("Activ", 1, ("grid", rules["AFil_size_x"], rules["AFil_size_y"], rules["AFil_space"]),
        [((1, 0), rules["AFil_c"]), ((5, 0), rules["AFil_c"]), ((6, 0), rules["AFil_c"]),
         ((31, 0), rules["AFil_d"]), ((32, 0), rules["AFil_d"]), (TRANS, rules["AFil_e"]),
         ((46, 21), rules["AFil_i"])]),
]
metals = [("Metal1", 8, 0.6), ("Metal2", 10, rules["MFil_space"]), ("Metal3", 30, rules["MFil_space"]),
          ("Metal4", 50, rules["MFil_space"]), ("Metal5", 67, rules["MFil_space"])]
for name, number, gap in metals:
    layers.append((name, number, ("tiles", rules["MFil_a2"], gap),
        [((number, 0), METAL_CLEARANCE), ((number, 2), METAL_CLEARANCE), (TRANS, rules["MFil_d"])]))
for name, number, rule in [("TopMetal1", 126, "TM1Fil"), ("TopMetal2", 134, "TM2Fil")]:
    layers.append((name, number, ("grid", rules[rule + "_size_x"], rules[rule + "_size_y"], rules[rule + "_b"]),
        [((number, 0), rules[rule + "_c"]), ((number, 2), rules[rule + "_c"]), (TRANS, rules[rule + "_d"])]))

# Smallest metal fill piece and space between pieces (M1Fil.a1 and M1Fil.b of the extra rules).
MIN_WIDTH = 1.0
MIN_SPACE = 0.42

# A level fills only up to the top layer of its own abstract. The partition stops at TopMetal1,
# since the top runs its TopMetal2 straps across it.
names = [layer[0] for layer in layers]
layers = layers[:names.index(top_layer) + 1]

# OWNERS
# A cell keeps fill out of its outline on every layer that it draws: standard cells Activ and
# Metal1, the SRAMs Activ to Metal4, and a partition every layer up to TopMetal1. Filler cells
# draw no Metal1 but their rails, which Metal1 fill keeps its clearance from. Without fill between
# them, the rows of filler east of the top's third partition left a Metal1 window on the notch's
# edge at 19% over its part on the L.
owned = {
    "standard": {"Activ", "Metal1"},
    "filler": {"Activ"},
    "sram": {"Activ", "Metal1", "Metal2", "Metal3", "Metal4"},
    "block": {"Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"},
}
block_names = set(blocks.split()) if "blocks" in globals() else set()


def cell_kind(name):
    if name.startswith("VIA"):
        return "via"
    if name.startswith("sg13g2_fill_"):
        return "filler"
    if name.startswith("sg13g2_"):
        return "standard"
    if name.startswith("RM_IHPSG13_"):
        return "sram"
    if name in block_names:
        return "block"
    raise RuntimeError("gds_fill: instance of %s, which is no kit cell, SRAM or listed block" % name)


design = pya.Layout()
design.read(input_gds)
tops = design.top_cells()
if len(tops) != 1:
    raise RuntimeError("gds_fill: %d top cells in %s" % (len(tops), input_gds))
top = tops[0]
for layer in layers:
    index = design.find_layer(layer[1], FILL)
    if index is not None and not top.shapes(index).is_empty():
        raise RuntimeError("gds_fill: the top cell of %s already holds %s fill" % (input_gds, layer[0]))


def dbu(value):
    return int(round(value / design.dbu))


# Sizes and steps stay on the 5 nm manufacturing grid.
def on_grid(value):
    return 5 * int(round(value / design.dbu / 5))


# OUTLINE
outline_index = design.find_layer(*OUTLINE)
outline = pya.Region(top.shapes(outline_index)) if outline_index is not None else pya.Region()
if outline.is_empty():
    raise RuntimeError("gds_fill: no outline on %d/%d in the top cell %s" % (OUTLINE + (top.name,)))
outline_area = outline.area() * design.dbu ** 2

# The top's outline is an L, and the notch is the chip's. Drawn as prBoundary (189/0), it is the
# chip area that the kit's density deck judges, in place of the layout's extent.
if "boundary" in globals() and boundary == "1":
    boundary_index = design.find_layer(189, 0)
    if boundary_index is not None and not top.begin_shapes_rec(boundary_index).at_end():
        raise RuntimeError("gds_fill: %s already holds prBoundary shapes" % input_gds)
    top.shapes(design.layer(189, 0)).insert(outline)

# CELL OUTLINES BY KIND
outlines = {kind: pya.Region() for kind in owned}
kinds = {}
counts = {}
for instance in top.each_inst():
    kind = cell_kind(instance.cell.name)
    kinds[instance.cell_index] = kind
    counts[kind] = counts.get(kind, 0) + instance.size()
    if kind != "via":
        outlines[kind].insert(instance.bbox())
for region in outlines.values():
    region.merge()
print("gds_fill: top cell %s, outline %.0f um2, instances %s" % (top.name, outline_area,
    ", ".join("%s %d" % item for item in sorted(counts.items()))))


# The level's own shapes on one layer, flat, without the cells whose outlines already keep the
# fill away.
def level_shapes(layer, skipped_kinds):
    index = design.find_layer(*layer)
    if index is None:
        return pya.Region()
    walk = top.begin_shapes_rec(index)
    skipped = [cell for cell, kind in kinds.items() if kind in skipped_kinds]
    if skipped:
        walk.unselect_cells(skipped)
    return pya.Region(walk)


def boxes(frame, width, height, step_x, step_y):
    found = pya.Region()
    for y in range((frame.bottom // step_y) * step_y, frame.top, step_y):
        for x in range((frame.left // step_x) * step_x, frame.right, step_x):
            found.insert(pya.Box(x, y, x + width, y + height))
    return found


# Whole boxes on a fixed grid from the origin, where each fits in the free area.
def grid_fill(free, width, height, space):
    width, height = on_grid(width), on_grid(height)
    candidates = boxes(free.bbox(), width, height, width + on_grid(space), height + on_grid(space))
    return candidates.inside(free)


# The free area cut by a grid of gaps into square tiles, less every part of a tile narrower than
# the smallest width. Taking off a narrow neck can leave two pieces, or two corners of one piece,
# closer than the rules allow, so any piece in such a pair is dropped.
def tile_fill(free, size, space):
    size = on_grid(size)
    tiles = boxes(free.bbox(), size, size, size + on_grid(space), size + on_grid(space))
    half = on_grid(MIN_WIDTH / 2)
    pieces = (free & tiles).sized(-half).sized(half) & free & tiles
    for _ in range(5):
        faults = pieces.width_check(dbu(MIN_WIDTH)).polygons() + pieces.space_check(dbu(MIN_SPACE)).polygons()
        if faults.is_empty():
            return pieces
        pieces = pieces.not_interacting(faults)
    raise RuntimeError("gds_fill: fill pieces still narrow or close after five rounds")


# FILL BY LAYER
box_list = open(box_file, "w") if "box_file" in globals() else None
for name, number, pattern, neighbours in layers:
    skipped_kinds = {kind for kind, owned_layers in owned.items() if name in owned_layers}
    clearance = neighbours[0][1]
    blocked = pya.Region()
    for kind in skipped_kinds:
        blocked += outlines[kind].sized(dbu(clearance))
    for layer, distance in neighbours:
        blocked += level_shapes(layer, skipped_kinds).sized(dbu(distance))
    blocked += level_shapes((number, NOFILL), set())
    free = outline.sized(-dbu(clearance)) - blocked
    if pattern[0] == "grid":
        shapes = grid_fill(free, *pattern[1:])
    else:
        shapes = tile_fill(free, *pattern[1:])
    top.shapes(design.layer(number, FILL)).insert(shapes)

    area = shapes.area() * design.dbu ** 2
    print("gds_fill: %-9s %8d shapes %10.0f um2, %5.2f%% of the outline" % (
        name, shapes.count(), area, 100 * area / outline_area))

    # The list gives the timing runs each shape as rectangles.
    if box_list:
        for polygon in shapes.each():
            for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
                frame = part.bbox()
                box_list.write("%s %d %d %d %d\n" % (name, frame.left, frame.bottom, frame.right, frame.top))
if box_list:
    box_list.close()

design.write(output_gds)
print("gds_fill: %s" % output_gds)
