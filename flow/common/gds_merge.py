# GDS merge of a routed DEF
#
# Run as: klayout -zz -rd in_def=DEF -rd out_gds=GDS -rd tech_file=LYT -rd lef_files="LEF ..." -rd cell_files="GDS ..."
#   -rd empty_cells="NAME ..." -r gds_merge.py

import sys

import pya

# Read the DEF with the platform's layer map
# The technology file names its LEF relative to the DEF's folder, so the LEF files are given
# here with their full paths.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()
print(f"gds merge: read {in_def}, top cell {top.name}")

# Replace each cell's abstract by its layout from the library GDS
# Cells stay instances, and a cell of the LEF files that no GDS file holds stops the merge.
macros = set()
for path in lef_files.split():
    with open(path) as lef:
        macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
abstracts = {cell.name for cell in layout.each_cell() if cell.name in macros}
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for path in cell_files.split():
    library = pya.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    found |= names & abstracts
    layout.read(path, cell_options)
# A macro without a layout of its own, such as the platform's register file, is left empty
empty = set(empty_cells.split()) if "empty_cells" in globals() else set()
for name in sorted((abstracts - found) & empty):
    layout.cell(name).clear()
    print(f"gds merge: {name} has no layout and is left empty")
missing = sorted(abstracts - found - empty)
if missing:
    print(f"gds merge: no layout for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)

# Keep only the design's own tree
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(out_gds)
print(f"gds merge: wrote {out_gds} with {len(found)} library cells")
