import pya

# The kit's density deck marks only the windows that break a rule. This report gives each layer's
# density over the chip area and its lowest and highest window, on the deck's windows: 800 um,
# stepped by 400 um from the lower left corner of the chip area, with a last row and column that
# end on its top and right edges, each window's density taken over its part inside the chip area.
# The chip area is the prBoundary (189/0) where one is drawn, as in the deck, and the layout's
# extent otherwise. Shapes are merged, as in the deck's windows; its global figure adds
# overlapping shapes twice and reads slightly higher. Pass or fail is the deck's.
WINDOW = 800.0
STEP = 400.0

LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], []),
    ("GatPoly", [(5, 0), (5, 22)], []),
]
for name, number in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
                     ("TopMetal1", 126), ("TopMetal2", 134)]:
    LAYERS.append((name, [(number, 0), (number, 22)], [(number, 24)]))

design = pya.Layout()
design.read(input_gds)
top = design.top_cell()
dbu = design.dbu

boundary_index = design.find_layer(189, 0)
chip = pya.Region(top.begin_shapes_rec(boundary_index)) if boundary_index is not None else pya.Region()
basis = "prBoundary"
if chip.is_empty():
    chip = pya.Region(top.bbox())
    basis = "layout extent"
chip.merge()
frame = chip.bbox().to_dtype(dbu)


# Window origins along one axis.
def origins(low, length):
    count = max(1 + int((length - WINDOW) // STEP), 1)
    found = [low + index * STEP for index in range(count)]
    if length > WINDOW + (count - 1) * STEP:
        found.append(low + length - WINDOW)
    return found


# A window counts only if it lies inside the chip area's bounding box and meets the chip area.
windows = []
for x in origins(frame.left, frame.width()):
    for y in origins(frame.bottom, frame.height()):
        window = pya.DBox(x, y, x + WINDOW, y + WINDOW)
        if frame.enlarged(1e-3, 1e-3).contains(window.p1) and frame.enlarged(1e-3, 1e-3).contains(window.p2):
            windows.append(window)


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = []

    def put(self, ix, iy, tile, value, dbu, clip):
        self.tiles.append((tile, value))


# Areas of a layer and of the chip in each tile of one step, over the given frame, with the tile
# grid starting at the frame's lower left corner.
def tile_areas(sources, material, reach):
    processor = pya.TilingProcessor()
    processor.threads = int(threads)
    processor.dbu = dbu
    processor.frame = reach
    processor.tile_size(STEP, STEP)
    processor.tile_origin(reach.left, reach.bottom)
    for number, source in enumerate(sources):
        processor.input("l%d" % number, source)
    processor.input("chip", chip)
    receiver = Areas()
    processor.output("areas", receiver)
    processor.queue("var inside = chip & _tile; _output(areas, [((%s) & inside).area, inside.area])" % material)
    processor.execute("density windows")
    return [(tile.to_dtype(dbu), layer_area, chip_part) for tile, (layer_area, chip_part) in receiver.tiles]


# The layer's density over the chip area and in each window. Tiles are summed into windows. A
# window whose origin is off the step grid, in the last row or column, gets a tiling of its own.
def densities(inputs, removed):
    sources = []
    for layer in inputs + removed:
        index = design.find_layer(*layer)
        sources.append(top.begin_shapes_rec(index) if index is not None else pya.Region())
    material = " + ".join("l%d" % number for number in range(len(inputs)))
    if removed:
        material = "(%s) - (%s)" % (material, " + ".join("l%d" % number for number in range(len(inputs), len(sources))))
    base = tile_areas(sources, material, frame)
    overall = sum(item[1] for item in base) / sum(item[2] for item in base)
    found = []
    for window in windows:
        on_grid = abs((window.left - frame.left) % STEP) < 1e-3 and abs((window.bottom - frame.bottom) % STEP) < 1e-3
        tiles = base if on_grid else tile_areas(sources, material, window)
        inside = [item for item in tiles if window.contains(item[0].center())]
        if len(inside) != 4:
            raise RuntimeError("density_windows: %d tiles in the window at %s" % (len(inside), window))
        chip_part = sum(item[2] for item in inside)
        if chip_part > 0:
            found.append((sum(item[1] for item in inside) / chip_part, window))
    return overall, found


chip_area = chip.area() * dbu * dbu
lines = ["%s, top cell %s, chip area %s: %.0f um2, %d windows of %.0f um" % (
    input_gds, top.name, basis, chip_area, len(windows), WINDOW)]
lines.append("%-10s %8s %8s  %-24s %8s  %s" % ("layer", "global", "lowest", "at", "highest", "at"))
for name, inputs, removed in LAYERS:
    overall, found = densities(inputs, removed)
    if found:
        low, high = min(found, key=lambda item: item[0]), max(found, key=lambda item: item[0])
        lines.append("%-10s %7.2f%% %7.2f%%  %-24s %7.2f%%  %s" % (
            name, 100 * overall, 100 * low[0], "(%.0f, %.0f)" % (low[1].left, low[1].bottom),
            100 * high[0], "(%.0f, %.0f)" % (high[1].left, high[1].bottom)))
    else:
        lines.append("%-10s %7.2f%% %8s  %-24s %8s" % (name, 100 * overall, "-", "no window fits", "-"))
    print(lines[-1])

open(output_file, "w").write("\n".join(lines) + "\n")
print("density_windows: %s" % output_file)
