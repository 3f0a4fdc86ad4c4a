# GDS of a routed level

# Run by KLayout: klayout -zz -r flow/common/stream_gds.py -rd def_file=DEF
# -rd gds_file=GDS -rd tech_file=LYT -rd lef_files="..." -rd layout_files="..."
import json
import os
import re
import sys

import pya

lef_files = lef_files.split()
layout_files = layout_files.split()
kit_rules = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
default_rules = os.path.join(kit_rules, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
tech_rules = os.path.join(kit_rules, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")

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

# Fill the Activ layer between the cells
# The kit's density rules ask for 35% Activ over the level, which the rows
# alone do not reach where the level has channels and margins. Squares of
# the kit's Activ fill pattern go into the top cell, on the Activ fill
# datatype, wherever they stay clear of every cell and macro outline by the
# largest of the kit's Activ fill spacings (to Activ, GatPoly, contacts,
# NWell and transistors). The fill lies in the GDS alone, since the database
# has no Activ layer.
try:
    activ_fill_on = activ_fill != "0"
except NameError:
    activ_fill_on = True
rules = {}
for path in (default_rules, tech_rules):
    with open(path) as handle:
        rules.update(json.load(handle)["drc_rules"])
size = rules["AFil_size_x"]
space = rules["AFil_space"]
clearance = max(rules["AFil_c"], rules["AFil_c1"], rules["AFil_d"], rules["AFil_e"])
dbu = layout.dbu
macros = set()
for path in lef_files:
    with open(path) as handle:
        macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
blocked = pya.Region()
for instance in top.each_inst():
    if instance.cell.name in macros:
        blocked.insert(instance.bbox())
blocked.merge()
free = pya.Region(top.bbox()) - blocked.sized(int(round(clearance / dbu)))
pattern = layout.create_cell("activ_fill_pattern")
activ_fill = layout.layer(1, 22)
pattern.shapes(activ_fill).insert(pya.DBox(0, 0, size, size))
scratch = layout.create_cell("activ_fill_scratch")
footprint = pya.Box(0, 0, int(round((size + space) / dbu)), int(round((size + space) / dbu)))
if activ_fill_on:
    scratch.fill_region(free, pattern.cell_index(), footprint, None)
scratch.flatten(False)
top.shapes(activ_fill).insert(scratch.shapes(activ_fill))
squares = scratch.shapes(activ_fill).size()
scratch.delete()
pattern.delete()
print(f"gds: {squares} Activ fill squares of {size} um, {space} um apart, {clearance} um from every cell")

# Write the top cell and what it calls
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
result.write(gds_file)
print(f"gds: wrote {gds_file}, {len(list(result_top.each_inst()))} instances")
