# Partition GDS merge

import re
import sys

import pya

# Read the routed DEF through the kit's layer map, with every LEF named
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"merge: read {def_file}, {top.child_instances()} instances in {design}")

# Empty every cell but the top and the vias, then fill them from the cell GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)
    print(f"merge: read {path}")

# Keep the top's own tree only
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Fail on a cell left empty, except the SRAMs, which the kit ships as LEF only
errors = 0
abstract = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if abstract.match(cell.name):
        print(f"merge: {cell.name} stays empty, a black box")
    else:
        print(f"merge: error: no layout for {cell.name}")
        errors += 1

# Write no dates, so that a rebuild gives the same bytes
write_options = pya.SaveLayoutOptions()
write_options.gds2_write_timestamps = False
merged.write(gds_file, write_options)
print(f"merge: wrote {gds_file} with {errors} errors")
sys.exit(1 if errors else 0)
