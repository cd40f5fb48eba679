import sys
import pya

# REPEATED SHAPES AND LAYER XOR
# Counts, in each cell of a GDS, the shapes that repeat another shape of the same cell and layer
# exactly (what a stream leaves when it reads two files' copies of one cell into the same cell),
# and fails where a cell has more of them than the same cell has in the kit's own GDS files. With a
# reference GDS it also takes the XOR of every layer, flat from the top cell, and fails on any
# difference.
#
# Variables (klayout -rd): input_gds, kit_gds (the kit's GDS files, whose own repeats stay),
# reference_gds (optional), output_file, threads.


def repeats(layout):
    """Repeated shapes of each cell, {cell: count}, texts included."""
    counts = {}
    for cell in layout.each_cell():
        total = 0
        for index in layout.layer_indexes():
            seen = set()
            for shape in cell.shapes(index).each():
                key = str(shape)
                if key in seen:
                    total += 1
                else:
                    seen.add(key)
        if total:
            counts[cell.name] = total
    return counts


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


lines = []
faults = []
design = read(input_gds)
top = design.top_cell()
lines.append("gds %s, top cell %s, %d cells" % (input_gds, top.name, design.cells()))

kit = {}
for path in kit_gds.split():
    for name, count in repeats(read(path)).items():
        kit[name] = max(kit.get(name, 0), count)
# The top cell's own repeats are the routed database's (two wire patches of one net drawn twice in
# the DEF), not a second definition, so they are counted apart and do not fail.
found = repeats(design)
routed = found.pop(top.name, 0)
kept = {name: count for name, count in found.items() if count <= kit.get(name, 0)}
extra = {name: count for name, count in found.items() if name not in kept}
lines.append("repeated shapes %d in %d cells below the top cell; the kit's own %d in %d cells; beyond the kit's %d in %d cells" % (
    sum(found.values()), len(found), sum(kept.values()), len(kept), sum(extra.values()), len(extra)))
lines.append("repeated shapes in the top cell %s, from its DEF: %d" % (top.name, routed))
for name in sorted(extra):
    lines.append("  beyond the kit's: %s %d (the kit's GDS has %d)" % (name, extra[name], kit.get(name, 0)))
if extra:
    faults.append("%d cells repeat shapes beyond the kit's own" % len(extra))

reference = globals().get("reference_gds", "")
if reference:
    other = read(reference)
    if other.top_cell().name != top.name:
        faults.append("reference top cell %s, not %s" % (other.top_cell().name, top.name))
    store = pya.DeepShapeStore()
    store.threads = int(threads)
    layers = {}
    for layout, side in ((design, 0), (other, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    differing = 0
    for key in sorted(layers):
        indexes = layers[key]
        regions = []
        for layout, index in ((design, indexes[0]), (other, indexes[1])):
            if index is None:
                regions.append(pya.Region())
            else:
                regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        count = xor.count()
        if count:
            differing += 1
            lines.append("xor %d/%d: %d shapes differ, area %.6f um2" % (key[0], key[1], count,
                xor.area() * design.dbu * design.dbu))
    lines.append("xor against %s: %d layers compared, %d differ" % (reference, len(layers), differing))
    if differing:
        faults.append("%d layers differ from the reference" % differing)

lines.append("result: " + ("FAIL: " + "; ".join(faults) if faults else "PASS"))
with open(output_file, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
if faults:
    raise RuntimeError("gds_cells: " + "; ".join(faults))
