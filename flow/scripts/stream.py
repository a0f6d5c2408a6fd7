import os
import re
import sys

import klayout.db as db

build = os.environ["BUILD_DIR"]
design = os.environ["DESIGN_NAME"]
stage = os.environ.get("STREAM_STAGE", "6_final")

# TECHNOLOGY
# LEF paths in the platform's .lyt count from the DEF's folder, and a missed LEF drops the vias with only a warning.
# The LEFs are given here by absolute path instead.
tech = db.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options
config = options.lefdef_config
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.lef_files = [os.path.abspath(path) for path in lefs]
config.produce_placement_blockages = False
config.produce_regions = False

# DESIGN
layout = db.Layout()
layout.read(os.path.join(build, f"{stage}.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in the DEF")

# The cells that the DEF reader made from the LEF abstracts are emptied and filled from the libraries' GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = os.environ["CELL_GDS"].split() + os.environ.get("MACRO_GDS", "").split()
for path in gds_files:
    layout.read(path)

# Only the design's own tree is kept, with each cell as an instance.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# CHECKS
# A macro without a GDS stays an empty cell, which sign-off takes as a black box with its LEF pins.
black_box = re.compile(os.environ.get("STREAM_BLACK_BOXES", "^$"))
errors = []
for cell in result.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and black_box.match(cell.name):
        print(f"stream: {cell.name} has no layout and stays a black box")
    elif cell.is_empty():
        errors.append(f"{cell.name} has no layout")
    if cell.parent_cells() == 0:
        errors.append(f"{cell.name} is not placed in {design}")
if errors:
    sys.exit("\n".join(errors))

target = os.path.join(build, f"{stage}.gds")
result.write(target)
print(f"stream: {target}, {result.cells()} cells, from {len(gds_files)} GDS files")
