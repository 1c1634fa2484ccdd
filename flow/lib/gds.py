import sys

import pya

# variables from klayout -rd: def_file, out, lyt, map, lefs, gds, top
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)

# cells that came from LEF abstracts are emptied and take their layout from the GDS
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() == design.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    cell.ghost_cell = True
    abstracts.add(cell.name)

# a cell that is already laid out keeps the first layout read
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds.split():
    layout.read(path, merge)

missing = sorted(name for name in abstracts if layout.cell(name) is None or layout.cell(name).is_empty())
if missing:
    print("gds: no layout for " + " ".join(missing))
    sys.exit(1)

# the design is the one top cell
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.delete()

# no timestamps, so that the same layout gives the same file and sign-off can
# pair a block's GDS with the run that passed it
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("gds: %s with %d cells" % (out, layout.cells()))
