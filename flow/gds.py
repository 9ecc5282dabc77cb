import re
import sys

import pya

# INPUTS
# Given by klayout -rd: def_file, gds_file, tech_file, lef_files and cell_files (space separated), allow_empty
lef_list = lef_files.split()
cell_list = cell_files.split()

# READER
# The LEF paths are given whole, so the vias of the DEF are found wherever it lies. Cells take their layout from
# the libraries' GDS, never from LEF geometry.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_list
lefdef.macro_layout_files = cell_list
lefdef.macro_resolution_mode = 2
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS
# Every cell in use must have a layout, except the memories, which have none
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        missing.append(cell.name)
if missing:
    print("GDS cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds_file)
print("GDS %s: top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
