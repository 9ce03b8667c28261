# ============================================================================
# stream.py: final DEF and cell layouts merged into GDS
# ============================================================================

import os
import re
import sys

import pya

# Memories have abstracts only; every other cell must find its layout
ALLOW_EMPTY = re.compile(r"fake(ram|regfile).*")

# input_def, output_gds, tech_file, lef_files and cell_gds come from -rd

# The platform's .lyt names its LEF files relative to the DEF's folder, and a
# DEF read from elsewhere would lose its vias with warnings only, so the LEF
# files are given with absolute paths
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(input_def, options)
top = layout.top_cell()

# Cell views from the DEF give way to the layouts read after them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

errors = 0
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top.name:
        if ALLOW_EMPTY.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout, left empty")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: ERROR {cell.name} is not placed under {top.name}")
        errors += 1

# No dates in the library and structure headers, so that a rebuild repeats
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(output_gds, options)
print(f"stream: {output_gds} written, {errors} errors")
sys.exit(1 if errors else 0)
