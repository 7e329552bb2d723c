# ---------------------------------------------------------------------------
# gds.py
# GDS merge of a level's final DEF with its cells
# ---------------------------------------------------------------------------

import os
import re
import sys

import pya

level = os.environ["LEVEL"]
results = os.environ["RESULTS"]
platform = os.environ["PLATFORM_DIR"]
blocks = os.environ.get("BLOCK_LAYOUTS", "").split()
flavours = ("L", "R", "SL")

# The platform's memories come as abstracts alone, without a layout
allowed_empty = re.compile(r"fake.*")

# ===========================================================================
# DEF
# ===========================================================================

# Each hardened block's abstract lies beside its GDS. The LEF paths are given
# in full, because the technology file counts its own from the DEF's folder.
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in flavours]
lefs += [f"{platform}/lef/fakeram_256x128.lef", f"{platform}/lef/fakeregfile_128x64.lef"]
lefs += [os.path.splitext(block)[0] + ".lef" for block in blocks]

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{results}/9_final.def", options)
top = layout.cell(level)

# The DEF's cells hold the abstracts of their LEF, which the layouts replace.
# Vias are drawn by the DEF itself and stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ===========================================================================
# Cell and block layouts
# ===========================================================================

for vt in flavours:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# A block's layout replaces its abstract whole. The kit cells that it holds
# are the same as those read above.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for block in blocks:
    layout.read(block, block_options)

# Only the level's own tree is written, without the unused cells of the kit
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(level).copy_tree(top)

# ===========================================================================
# Checks
# ===========================================================================

errors = 0
for cell in merged.each_cell():
    if cell.name == level or not cell.is_empty():
        continue
    if allowed_empty.fullmatch(cell.name):
        print(f"Cell {cell.name} has no layout and stays empty")
    else:
        print(f"Error: cell {cell.name} has no layout")
        errors += 1

for cell in merged.each_cell():
    if cell.name != level and cell.parent_cells() == 0:
        print(f"Error: cell {cell.name} is not placed in {level}")
        errors += 1

if errors:
    sys.exit(1)

# No timestamps, so that a rebuild writes the same file and a sign-off run
# of the slice stays valid for the top
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(f"{results}/{level}.gds", options)
print(f"Wrote {results}/{level}.gds with {merged.cells()} cells")
