# ------------------------------------------------------------------
# gds_merge.py
# GDS of the routed DEF with the cells' layouts
# ------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--allow-empty", action="append", default=[],
                    help="cell name pattern that may stay without a layout")
arguments = parser.parse_args()

platform_dir = os.environ["PLATFORM_DIR"]
lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")

# The technology's layer map, read from its KLayout technology file
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
    if name.endswith(".lef") and name != "asap7_tech_1x_201209.lef")
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts of the same name
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in sorted(os.listdir(gds_dir)):
    if name.endswith(".gds"):
        layout.read(os.path.join(gds_dir, name), cell_options)

empty = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.allow_empty)]
for name in empty:
    print(f"gds_merge: {name} has no layout" + ("" if name in missing else " (allowed)"))
if missing:
    sys.exit(f"gds_merge: {len(missing)} cells without a layout")

layout.write(arguments.gds_file)
print(f"gds_merge: wrote {arguments.gds_file}, top {top.name}")
