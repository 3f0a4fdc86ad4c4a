# GDS of a routed level

# Run by KLayout: klayout -zz -r flow/common/stream_gds.py -rd def_file=DEF
# -rd gds_file=GDS -rd tech_file=LYT -rd lef_files="..." -rd layout_files="..."
import os
import re
import sys

import pya

lef_files = lef_files.split()
layout_files = layout_files.split()

# Read the DEF with the kit's layer map
# The technology names its map file relative to itself, and the reader
# would look for it beside the DEF. Every macro is read as an empty cell, to be filled by its own layout, so
# that no LEF abstract reaches the GDS.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), options.lefdef_config.map_file)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Merge the layouts of the cells and macros
for path in layout_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Check that every cell placed in the top has a layout
# The kit's memories hold some empty frames of their bit-cell arrays.
allowed_empty = re.compile(r"^(VIA_|RM_IHPSG13_\dP_BITKIT_)")
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed_empty.match(cell.name):
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells without a layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

# Write the top cell and what it calls
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
result.write(gds_file)
print(f"gds: wrote {gds_file}, {len(list(result_top.each_inst()))} instances")
