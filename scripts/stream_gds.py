import pya

# RELEASE 1.1 STREAM
# Release 1.1's GDS of either level, from its DEF, with each cell defined once. Release 1.0's
# stream (def_to_gds.py, kept as released) reads every GDS file into the same cells, so that a
# cell that two files hold gets both files' shapes: the kit's standard cells and the partition's
# vias at the top, and the SRAM subcells that both kit SRAM files hold. Here a cell that an earlier
# file already defined keeps that first definition, and the later file's copy is skipped.
#
# Variables (klayout -rd): def_file, gds_file, lef_files, gds_files (read in this order, the kit's
# standard cells first), map_file.

# The DEF is read with absolute LEF paths and the kit's layer map, so that signal vias, pins
# (drawing and pin purposes) and port labels come out on the layers that the decks read.
def_options = pya.LoadLayoutOptions()
config = def_options.lefdef_config
config.lef_files = lef_files.split()
config.map_file = map_file
config.read_lef_with_def = True
config.produce_cell_outlines = False
design = pya.Layout()
design.read(def_file, def_options)
top = design.top_cell()

# PLACED CELLS
# The cells that the DEF placed hold LEF abstracts. Each is emptied and made a ghost cell, which
# KLayout fills from the first GDS file that defines it, whatever the conflict mode. The vias that
# the DEF reader made are real cells, so a via of the same name in a later file (the partition's)
# is skipped.
placed = set()
for cell in design.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
        placed.add(cell.name)

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
defined = {cell.name for cell in design.each_cell() if not cell.is_ghost_cell()}
skipped = {}
for path in gds_files.split():
    names = set()
    probe = pya.Layout()
    probe.read(path)
    names = {cell.name for cell in probe.each_cell() if not cell.is_ghost_cell()}
    skipped[path] = sorted(names & defined)
    design.read(path, gds_options)
    defined |= names

stream = pya.Layout()
stream.dbu = design.dbu
stream.create_cell(top.name).copy_tree(top)
output = stream.cell(top.name)

# Every cell that the DEF places must have found its layout, and no cell may be left a ghost or
# renamed. Cells further down are the kit's own, and some of the SRAMs' are empty as shipped.
# KLayout ends with status 0 on SystemExit, so a fault is raised as an error.
names = {instance.cell.name for instance in output.each_inst()}
empty = sorted(name for name in names if stream.cell(name).is_empty())
if empty:
    raise RuntimeError("stream_gds: %d placed cells without layout: %s" % (len(empty), " ".join(empty[:5])))
ghosts = sorted(cell.name for cell in stream.each_cell() if cell.is_ghost_cell())
if ghosts:
    raise RuntimeError("stream_gds: %d cells without a definition: %s" % (len(ghosts), " ".join(ghosts[:5])))
renamed = sorted(cell.name for cell in stream.each_cell() if "$" in cell.name)
if renamed:
    raise RuntimeError("stream_gds: %d renamed cells: %s" % (len(renamed), " ".join(renamed[:5])))

# CONTENTS
shapes = {}
for index in stream.layer_indexes():
    info = stream.get_info(index)
    count = output.shapes(index).size()
    if count:
        shapes["%d/%d" % (info.layer, info.datatype)] = count
vias = sum(1 for instance in output.each_inst() if instance.cell.name.startswith("VIA_"))
labels = sum(count for layer, count in shapes.items() if layer.endswith("/25"))
if vias == 0 or labels == 0:
    raise RuntimeError("stream_gds: %d via instances and %d labels in the top cell" % (vias, labels))
print("stream_gds: top cell %s, %d instances, %d via instances" % (top.name, output.child_instances(), vias))
print("stream_gds: top-cell shapes by layer/datatype: %s" % ", ".join("%s %d" % item for item in sorted(shapes.items())))
for path, names in skipped.items():
    print("stream_gds: %s: %d cells kept from an earlier definition%s" % (
        path, len(names), (": " + " ".join(names)) if names else ""))

stream.write(gds_file)
print("stream_gds: %s" % gds_file)
