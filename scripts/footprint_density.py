import json
import os
import re
import sys

import pya

# Density over each footprint of a block in the top's filled GDS, placed as the top's DEF says, and
# in each of the kit's density windows that overlaps it (800 um, stepped by 400 um from the lower
# left corner of the prBoundary, with a last row and column that end on its top and right edges).
# A window is taken over its part inside the prBoundary. The kit's deck decides a window that lies
# wholly inside the L. One that crosses the notch's edge it measures with the notch counted empty,
# so its figure here is the stand-in.
WINDOW = 800.0
STEP = 400.0

LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], []),
    ("GatPoly", [(5, 0), (5, 22)], []),
]
for name, number in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
                     ("TopMetal1", 126), ("TopMetal2", 134)]:
    LAYERS.append((name, [(number, 0), (number, 22)], [(number, 24)]))

# KIT LIMITS
rules = json.load(open(os.path.join(os.environ["PDK_ROOT"],
    "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")))["drc_rules"]
WINDOW_RULES = {"Activ": ("AFil.g2", "AFil.g3")}
GLOBAL_RULES = {"Activ": ("AFil.g", "AFil.g1"), "GatPoly": ("GFil.g", None), "Metal1": ("M1.j", "M1.k"),
                "TopMetal1": ("TM1.c", "TM1.d"), "TopMetal2": ("TM2.c", "TM2.d")}
for number in range(1, 6):
    WINDOW_RULES["Metal%d" % number] = ("M%dFil.h" % number, "M%dFil.k" % number)
    if number > 1:
        GLOBAL_RULES["Metal%d" % number] = ("M%d.j" % number, "M%d.k" % number)


def limit(rule):
    if rule is None:
        return None
    key = re.sub(r"^M\dFil", "MFil", rule).replace(".", "_")
    key = re.sub(r"^M[2-5]_", "Mn_", key)
    return 100 * rules[key]


def fail(message):
    print("footprint_density: FAIL: %s" % message)
    sys.exit(1)


# LAYOUT AND PRBOUNDARY
design = pya.Layout()
design.read(input_gds)
top = design.top_cell()
dbu = design.dbu
boundary_index = design.find_layer(189, 0)
chip = pya.Region(top.begin_shapes_rec(boundary_index)) if boundary_index is not None else pya.Region()
chip.merge()
if chip.is_empty():
    fail("no prBoundary (189/0) in %s, so the deck would take the layout extent" % input_gds)
frame = chip.bbox().to_dtype(dbu)

# PLACEMENTS FROM THE DEF
units = None
placements = []
pattern = re.compile(r"^\s*-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % re.escape(block))
for line in open(def_file):
    found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
    if found:
        units = float(found.group(1))
    found = pattern.match(line)
    if found:
        placements.append((found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)))
if units is None or not placements:
    fail("no UNITS or no placed %s in %s" % (block, def_file))

block_cell = design.cell(block)
outline_index = design.find_layer(189, 4)
if block_cell is None or outline_index is None or block_cell.shapes(outline_index).is_empty():
    fail("no %s with an outline (189/4) in %s" % (block, input_gds))
outline = pya.Region(block_cell.shapes(outline_index)).bbox()
copies = set(cell.cell_index() for cell in design.each_cell()
             if pya.Region(cell.shapes(outline_index)).bbox() == outline)
placed = set(str(instance.cplx_trans * outline) for instance in top.each_inst() if instance.cell_index in copies)

misses = []
footprints = []
for name, x, y, orientation in sorted(placements):
    width, height = outline.width(), outline.height()
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = round(x / units / dbu), round(y / units / dbu)
    box = pya.Box(left, bottom, left + width, bottom + height)
    if str(box) not in placed:
        misses.append("%s: no copy of %s (by its outline) in the GDS at its DEF place %s" % (name, block, box.to_dtype(dbu)))
    footprints.append((name, orientation, box))


# Window origins along one axis.
def origins(low, length):
    count = max(1 + int((length - WINDOW) // STEP), 1)
    found = [low + index * STEP for index in range(count)]
    if length > WINDOW + (count - 1) * STEP:
        found.append(low + length - WINDOW)
    return found


grid = [pya.DBox(x, y, x + WINDOW, y + WINDOW).to_itype(dbu)
        for x in origins(frame.left, frame.width()) for y in origins(frame.bottom, frame.height())]

# WINDOWS OVER EACH FOOTPRINT
# A part of a footprint outside the prBoundary, or under no window, is judged by neither.
over = {}
for name, orientation, box in footprints:
    over[name] = [window for window in grid if window.overlaps(box) and not (chip & pya.Region(window)).is_empty()]
    reach = pya.Region()
    for window in over[name]:
        reach.insert(window)
    unjudged = pya.Region(box) - (chip & reach)
    if not unjudged.is_empty():
        misses.append("%s: %.0f um2 of its footprint in no window inside the prBoundary, judged by neither"
                      % (name, unjudged.area() * dbu * dbu))
boxes = sorted(set(str(box) for box in [item[2] for item in footprints] + sum(over.values(), [])))
boxes = [pya.Box.from_s(text) for text in boxes]
inside_area = {str(box): (chip & pya.Region(box)).area() for box in boxes}
judge = {str(box): "deck" if (pya.Region(box) - chip).is_empty() else "edge" for box in boxes}


class Parts(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        for box in boxes:
            if box.overlaps(tile):
                self.areas[str(box)] = self.areas.get(str(box), 0) + (value & pya.Region(box)).area()


# Layer area inside the prBoundary, per box. Each tile's layer is clipped to the tile, so the
# boxes are summed over tiles without counting an edge twice.
def layer_areas(inputs, removed):
    processor = pya.TilingProcessor()
    processor.threads = int(threads)
    processor.dbu = dbu
    processor.frame = frame
    processor.tile_size(STEP, STEP)
    processor.tile_origin(frame.left, frame.bottom)
    sources = inputs + removed
    for number, layer in enumerate(sources):
        index = design.find_layer(*layer)
        processor.input("l%d" % number, top.begin_shapes_rec(index) if index is not None else pya.Region())
    processor.input("chip", chip)
    material = " + ".join("l%d" % number for number in range(len(inputs)))
    if removed:
        material = "(%s) - (%s)" % (material, " + ".join("l%d" % number for number in range(len(inputs), len(sources))))
    receiver = Parts()
    processor.output("parts", receiver)
    processor.queue("_output(parts, (%s) & chip & _tile)" % material)
    processor.execute("footprint density")
    return receiver.areas


figures = {}
for name, inputs, removed in LAYERS:
    areas = layer_areas(inputs, removed)
    figures[name] = {text: 100.0 * areas.get(text, 0) / inside_area[text] for text in inside_area}
    print("footprint_density: %s done" % name)

# REPORT AND LIMITS
# The minimum window rules stand open at the top as whole rules, so every window is judged here
# against them. The deck decides the maximum in a window wholly inside the L, and only a window on
# the notch's edge is judged here against it.
lines = ["%s and %s, block %s, prBoundary %.0f um2, %d windows of %.0f um" % (
    input_gds, def_file, block, chip.area() * dbu * dbu, len(grid), WINDOW)]


def at(window):
    return "(%.0f, %.0f)" % (window.left * dbu, window.bottom * dbu)


for name, orientation, box in footprints:
    windows = over[name]
    lines += ["", "%s %s at %s, %d windows: %s deck, %s edge" % (
        name, orientation, box.to_dtype(dbu), len(windows), sum(judge[str(window)] == "deck" for window in windows),
        sum(judge[str(window)] == "edge" for window in windows))]
    if not windows:
        continue
    lines.append("%-10s %8s %15s %8s %-13s %8s %-13s %14s" % (
        "layer", "global", "global limits", "lowest", "at", "highest", "at", "window limits"))
    for layer, inputs, removed in LAYERS:
        ranked = sorted(windows, key=lambda window: figures[layer][str(window)])
        low, high = ranked[0], ranked[-1]
        minimum, maximum = [limit(rule) for rule in GLOBAL_RULES[layer]]
        window_limits = "-"
        if layer in WINDOW_RULES:
            window_minimum, window_maximum = [limit(rule) for rule in WINDOW_RULES[layer]]
            window_limits = "%.0f to %.0f%%" % (window_minimum, window_maximum)
            for window in windows:
                value = figures[layer][str(window)]
                if value < window_minimum:
                    misses.append("%s %s window at %s (%s) has %.2f%%, under %s %.0f%%" % (
                        name, layer, at(window), judge[str(window)], value, WINDOW_RULES[layer][0], window_minimum))
                if value > window_maximum and judge[str(window)] == "edge":
                    misses.append("%s %s window at %s (edge) has %.2f%%, over %s %.0f%%" % (
                        name, layer, at(window), value, WINDOW_RULES[layer][1], window_maximum))
        lines.append("%-10s %7.2f%% %15s %7.2f%% %-13s %7.2f%% %-13s %14s" % (
            layer, figures[layer][str(box)], "%.0f to %.0f%%" % (minimum, maximum) if maximum else "%.0f%% min" % minimum,
            figures[layer][str(low)], "%s %s" % (at(low), judge[str(low)][0]),
            figures[layer][str(high)], "%s %s" % (at(high), judge[str(high)][0]), window_limits))
    lines.append("%-14s %5s  %s" % ("window", "judge", "  ".join("%9s" % layer for layer, inputs, removed in LAYERS)))
    for window in sorted(windows, key=lambda window: (window.bottom, window.left)):
        lines.append("%-14s %5s  %s" % (at(window), judge[str(window)],
                     "  ".join("%8.2f%%" % figures[layer][str(window)] for layer, inputs, removed in LAYERS)))

lines.append("")
lines += ["miss: %s" % miss for miss in misses] or ["footprint_density: every window over every %s footprint judged and within the kit's window limits" % block]
open(output_file, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
if misses:
    fail("%d misses, see %s" % (len(misses), output_file))
