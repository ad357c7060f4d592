# GDS of a level, merged from its DEF and the layouts of its cells
#
# Run as: klayout -zz -r merge_gds.py -rd tech=LYT -rd in_def=DEF -rd design=NAME -rd lefs="..."
#   -rd cell_gds="..." -rd block_gds="..." -rd allow_empty=REGEX -rd out=GDS

import os
import re
import sys

import pya

# KLayout takes LEF paths relative to the DEF's folder, and skips a LEF that it does
# not find there with a warning alone, so every path is made absolute.
lef_files = [os.path.abspath(name) for name in lefs.split()]  # noqa: F821 (set by -rd)
cell_files = cell_gds.split()  # noqa: F821
block_files = block_gds.split()  # noqa: F821
empty_allowed = re.compile(allow_empty)  # noqa: F821
errors = 0

# read the DEF with every LEF named in full
# The technology file names its LEF relative to the DEF's folder, and a DEF read from
# elsewhere would lose its vias with a warning alone.
technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821
print(f"merge: read {in_def} with {len(lef_files)} LEF files")  # noqa: F821

# empty the cells that the DEF drew from their LEF, keeping its vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# the standard cells' layouts
for name in cell_files:
    layout.read(name)
    print(f"merge: read cells from {name}")

# The hardened blocks come from their own GDS, each whole, under their name.
for name in block_files:
    block_layout = pya.Layout()
    block_layout.read(name)
    block_top = block_layout.top_cell()
    target = layout.cell(block_top.name)
    if target is None:
        print(f"[ERROR] merge: {design} places no {block_top.name}")  # noqa: F821
        errors += 1
        continue
    target.clear()
    target.copy_tree(block_top)
    print(f"merge: put {block_top.name} from {name}")

# Every cell must lie inside the die. One whose LEF macro was not read is placed as if
# it had no size, and a mirrored one then lands beside its place.
with open(in_def) as handle:  # noqa: F821
    units, x1, y1, x2, y2 = re.search(
        r"UNITS DISTANCE MICRONS (\d+).*?DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
        handle.read(), re.S).groups()
die = pya.DBox(int(x1) / int(units), int(y1) / int(units), int(x2) / int(units), int(y2) / int(units))
outside = [inst for inst in top.each_inst()
           if not inst.dbbox().empty() and not (die.contains(inst.dbbox().p1) and die.contains(inst.dbbox().p2))]
for inst in outside[:10]:
    print(f"[ERROR] merge: {inst.cell.name} at {inst.dbbox()} lies outside the die {die}")
errors += len(outside)

# copy the ports' pin shapes (datatype 251) to drawn metal (datatype 0)
# The top's wires end on a block's pin shape, which must be metal there too.
pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 251]
copied = 0
for index in pin_layers:
    info = layout.get_info(index)
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1
print(f"merge: copied {copied} pin shapes to drawn metal")

# keep the top cell and what it places
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)  # noqa: F821
merged_top.copy_tree(top)

# every cell must have a layout, but those allowed empty
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"[WARNING] merge: {cell.name} has no layout, as allowed")
        else:
            print(f"[ERROR] merge: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"[ERROR] merge: orphan cell {cell.name}")
        errors += 1

# write zeros for the dates, so that a rebuild gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(out)  # noqa: F821
save_options.gds2_write_timestamps = False
merged.write(out, save_options)  # noqa: F821
print(f"merge: wrote {out} with {merged.cells()} cells, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
