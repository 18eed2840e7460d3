import re
import sys

import pya

# klayout -zz -r flow/gds.py -rd design=NAME -rd def_file=DEF -rd lef_files="..."
#   -rd gds_files="..." -rd tech_file=LYT -rd map_file=MAP -rd out_file=GDS
lefs = lef_files.split()
streams = gds_files.split()

# The LEF files are given by absolute path. Paths in the .lyt would count from
# the DEF's folder, and a DEF read from elsewhere then loses its vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells from the LEF abstracts are emptied, then filled from the kit's layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in streams:
    layout.read(stream)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# The SRAM layouts hold placeholder cells that are empty by design.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

# Pin shapes on datatype 2 and their labels on datatype 25, as the kit's
# LVS reads them.
pin_layers = {}
label_layers = {}
for index in final.layer_indexes():
    info = final.get_info(index)
    shapes = final_top.shapes(index)
    if info.datatype == 2 and shapes.size():
        pin_layers[info.layer] = shapes.size()
    if info.datatype == 25:
        count = sum(1 for shape in shapes.each(pya.Shapes.STexts))
        if count:
            label_layers[info.layer] = count
print(f"pin shapes by layer: {pin_layers}")
print(f"pin labels by layer: {label_layers}")
if set(pin_layers) != set(label_layers) or sum(label_layers.values()) == 0:
    print("error: pin shapes and labels do not share their layers")
    errors += 1

if errors:
    sys.exit(1)
final.write(out_file)
print(f"wrote {out_file}")
