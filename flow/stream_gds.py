# GDS of the routed block from its DEF and the kit's layouts of the cells and the SRAM macro

import re
import sys

import pya

# LEF paths in a .lyt count from the DEF's folder, so every path is given in full here
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {def_file}")

# The LEF abstracts make way for the kit's layouts; the vias of the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# Only what the block instantiates goes into the stream
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top)
streamed_top.copy_tree(top_cell)

errors = 0
allowed_empty = re.compile(allow_empty) if allow_empty else None
for cell in streamed.each_cell():
    if cell.is_empty() and not (allowed_empty and allowed_empty.match(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1

# Top-level pins: each pin shape (datatype 2) must stand on its drawn metal (datatype 0) too,
# which the checks take for the wire
pin_datatype = 2
added = 0
for info in list(streamed.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    pin_layer = streamed.layer(info)
    drawn_layer = streamed.layer(info.layer, 0)
    pins = pya.Region(streamed_top.shapes(pin_layer))
    drawn = pya.Region(streamed_top.shapes(drawn_layer))
    missing = pins - drawn
    if not missing.is_empty():
        streamed_top.shapes(drawn_layer).insert(missing)
        added += missing.count()
print(f"stream: {sum(1 for _ in streamed.each_cell())} cells, {added} pin shapes copied to the drawn layers")

streamed.write(out_file)
print(f"stream: wrote {out_file}")
if errors:
    sys.exit(1)
