import sys

import pya

# DEF WITH ITS LEF VIEWS
# The LEF files are named here by their full paths: read from the DEF's
# folder, as the kit's technology file would, they miss the vias. No other
# LEF in that folder is read, since a partition's own abstract lies there.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
# The views' shapes make way for the cells' own layouts. A cell that comes in
# several files (a partition's standard cells and SRAMs) is the same layout
# in each, so a later copy replaces the earlier one instead of doubling it.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

# TOP CELL AND CHECKS
# Only the design's own tree is written. A cell left without shapes means a
# missing layout.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and "_BITKIT_" not in cell.name:
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
result.write(output)
print(f"wrote {output} with {result.cells()} cells")
sys.exit(1 if errors else 0)
