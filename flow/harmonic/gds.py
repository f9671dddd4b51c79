# Harmonic partition GDS stream

import os
import sys
import klayout.db as db

def_path = def_file
out_path = out_file
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd")
tech_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyt")
print(f"streaming {def_path} into {out_path}")

# Read the DEF with the kit's LEF files and the layer map of the technology
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(kit, "techlef", "sky130_fd_sc_hd__nom.tlef"),
                    os.path.join(kit, "lef", "sky130_fd_sc_hd.lef")]
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Fill the cells with their layouts from the kit
layout.read(os.path.join(kit, "gds", "sky130_fd_sc_hd.gds"))
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.bbox().empty()]
if empty:
    sys.exit(f"cells without a layout: {empty[:10]}")

# Copy the pin shapes from datatype 16 to 20, so that wires at the top join them as metal
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 16 and 68 <= info.layer <= 72:
        target = layout.layer(info.layer, 20)
        top.shapes(target).insert(top.shapes(index))

# Drop layers that have no GDS number
for index in list(layout.layer_indexes()):
    if layout.get_info(index).layer < 0:
        layout.delete_layer(index)

# Keep only the top cell and what it places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out_path)
print(f"GDS written: {out_path}, top cell {top.name}, {layout.cells()} cells")
