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

# Place the blocks onto their outlines
# The reader places a row cell by its LEF outline, but a macro of class BLOCK (a hardened block or the register
# file) by its origin alone, so a mirrored or turned block stands off its place by its own size. Each such instance
# is moved so that its outline, the LEF's SIZE, starts at the location that the DEF gives.
sizes = {}
blocks = set()
for path in lef_files.split():
    with open(path) as lef:
        name = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                blocks.add(name)
moved = 0
for instance in list(top.each_inst()):
    cell = instance.cell
    if cell.name not in blocks or cell.name not in sizes:
        continue
    width, height = sizes[cell.name]
    placement = instance.dcplx_trans
    turn = pya.DCplxTrans(1.0, placement.angle, placement.is_mirror(), 0.0, 0.0)
    outline = pya.DBox(0, 0, width, height).transformed(turn)
    if outline.left or outline.bottom:
        instance.dcplx_trans = pya.DCplxTrans(1.0, placement.angle, placement.is_mirror(),
                                              placement.disp.x - outline.left, placement.disp.y - outline.bottom)
        moved += 1
print(f"gds merge: moved {moved} turned or mirrored blocks onto their outlines")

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
# Write without a time stamp, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_gds, save_options)
print(f"gds merge: wrote {out_gds} with {len(found)} library cells")
