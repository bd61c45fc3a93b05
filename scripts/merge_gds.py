# GDS merge of a routed level
#
# klayout -zz -rd source=DEF -rd top=NAME -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd out=OUT.gds
#         -r scripts/merge_gds.py
# The DEF places cells by their LEF names; every such cell must come from one of the GDS files, read as drawn.

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_file = source
# The DEF reader takes relative LEF paths from the DEF's folder, so make them absolute
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in gds.split()]
missing = [path for path in lef_files + gds_files if not os.path.isfile(path)]
if missing:
    print(f"merge_gds: missing {', '.join(missing)}")
    sys.exit(1)

# Read the DEF with the platform's layer map, leaving the cells that it places empty
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = pya.Layout()
print(f"merge_gds: reading {def_file}")
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"merge_gds: no cell {top} in {def_file}")
    sys.exit(1)

# Fill the cells from the GDS files as drawn, labels included. Read through the layer map, the labels were lost.
for gds_file in gds_files:
    print(f"merge_gds: reading {gds_file}")
    layout.read(gds_file)

# Fail on any cell that the DEF places and no GDS file filled
placed = {inst.cell_index for inst in top_cell.each_inst()}
empty = [
    layout.cell(index).name
    for index in placed
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
]
if empty:
    print(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)

# Drop cells that the top does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"merge_gds: wrote {out} with {len(top_cell.called_cells())} cells below {top}")
