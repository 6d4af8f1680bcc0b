# ============================================================================
# gds.py  Final DEF streamed to GDS with the cells' layouts
# ============================================================================

import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


lef_paths = lef_files.split()
cell_gds_paths = cell_gds_files.split()

# ----------------------------------------------------------------------------
# Read the DEF
# ----------------------------------------------------------------------------
# The technology gives the layer map. Its LEF list counts from the folder of
# the DEF, so every LEF is named here by its full path instead, or the vias
# of the routing would be lost.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
known = {tuple(int(number) for number in pair)
         for pair in re.findall(r"(\d+)/(\d+)", lefdef.layer_map.to_string())}
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top_cell)
if design is None:
    fail(f"no cell {top_cell} in {def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The LEF views of the cells are cleared and the kit's layouts read in their
# place, by cell name. The router's vias stay as they are.
masters = []
for cell in layout.each_cell():
    if cell.cell_index() == design.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    masters.append(cell.name)

for path in cell_gds_paths:
    layout.read(path)

empty = sorted({layout.cell(index).name for index in design.called_cells()
                if layout.cell(index).name in masters and layout.cell(index).bbox().empty()})
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Port shapes come from the DEF on the pin datatype (16) alone. They are
# copied to the drawing datatype (20), so that the metal reaches the die edge
# for the wires of the level above.
copied = 0
for number in range(68, 73):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in design.shapes(pin).each():
        design.shapes(drawing).insert(shape)
        copied += 1

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Every shape of the design's own must be on a layer of the kit's map. A DEF
# object that the map does not know would otherwise go to a layer of its own.
unmapped = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not design.shapes(index).is_empty() and (info.layer, info.datatype) not in known:
        unmapped.append(info.to_s())
if unmapped:
    fail(f"shapes on layers outside the layer map: {' '.join(unmapped)}")

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
# Only the design's own tree is kept, without the unused cells of the
# libraries.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell).copy_tree(design)
result.write(gds_file)
print(f"gds: {gds_file} written, {len(masters)} cell masters, {copied} pin shapes copied")
