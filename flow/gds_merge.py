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

# Layer map from the kit's KLayout technology
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
    if name.endswith(".lef") and name != "asap7_tech_1x_201209.lef")
config.macro_resolution_mode = 1

macros = set()
for path in config.lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for name in sorted(os.listdir(gds_dir)):
    if name.endswith(".gds"):
        library = db.Layout()
        library.read(os.path.join(gds_dir, name))
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(os.path.join(gds_dir, name), cell_options)

# A macro without a layout is written as an empty cell, as the kit's own
# flow streams it. Its LEF pins would otherwise enter the GDS as metal
# that is narrower than the M4 rules allow.
missing = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.name not in macros or cell.name in drawn:
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.allow_empty):
        cell.clear()
        print(f"gds_merge: {cell.name} has no layout and stays empty")
    else:
        missing.append(cell.name)
        print(f"gds_merge: {cell.name} has no layout")
if missing:
    sys.exit(f"gds_merge: {len(missing)} cells without a layout")

layout.write(arguments.gds_file)
print(f"gds_merge: wrote {arguments.gds_file}, top {top.name}")
