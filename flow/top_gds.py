import os
import re
import sys

import pya

# klayout -zz -r flow/top_gds.py -rd design=NAME -rd def_file=DEF -rd lef_files="..."
#   -rd gds_files="..." -rd partition=NAME -rd partition_gds=GDS_OR_EMPTY -rd tech_file=LYT
#   -rd map_file=MAP -rd out_file=GDS

# LEF paths count from the DEF's folder, so every path is made absolute.
# A LEF that is not found only warns, and the DEF then loses its vias.
lefs = [os.path.abspath(name) for name in lef_files.split()]
streams = gds_files.split()

# A macro missing from the LEFs comes out as an empty dummy, with a warning only.
macros = set()
for name in lefs:
    with open(name) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
if partition not in macros:
    print(f"error: {partition} has no abstract among {lefs}")
    sys.exit(1)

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


def signature(cell):
    owner = cell.layout()
    shapes = []
    for index in owner.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = owner.get_info(index)
            shapes.append((info.layer, info.datatype, count))
    children = sorted(owner.cell(child).name for child in cell.each_child_cell())
    return (cell.bbox().to_s(), sorted(shapes), children)


# The partition's GDS holds its own copies of the kit's cells and of the
# vias that its DEF named. A cell of one name must be the same in both, or
# the merge would redraw the top's copy. Without a partition GDS the
# partition's cell stays empty, which gives the top's own layout only.
errors = 0
if partition_gds:
    partition_layout = pya.Layout()
    partition_layout.read(partition_gds)
    partition_top = partition_layout.cell(partition)
    if partition_top is None:
        print(f"error: {partition_gds} has no cell {partition}")
        sys.exit(1)
    for cell in partition_layout.each_cell():
        if cell.cell_index() == partition_top.cell_index():
            continue
        mine = layout.cell(cell.name)
        if mine is not None and not mine.is_empty() and signature(mine) != signature(cell):
            print(f"error: cell {cell.name} differs between the top and {partition_gds}")
            errors += 1
    if errors:
        sys.exit(1)
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(partition_gds, merge)
else:
    print(f"note: {partition} is not merged and stays empty")

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# The SRAM layouts hold placeholder cells that are empty by design.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
for cell in final.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name) and (partition_gds or cell.name != partition):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

if partition_gds and final.cell(partition).bbox() != partition_top.bbox():
    print(f"error: the merged {partition} is not the layout of {partition_gds}")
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
