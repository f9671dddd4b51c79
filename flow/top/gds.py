# Top level GDS stream with the partitions and SRAMs merged

import os
import sys
import klayout.db as db

def_path = def_file
out_path = out_file
partition_gds = partition_gds_file
partition_lef = partition_lef_file
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
cells = os.path.join(kit, "sky130_fd_sc_hd")
sram = sram_master
black_boxes = {"blff_pll"}
tech_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyt")
print(f"streaming {def_path} into {out_path}")

# Read the DEF with every LEF and the layer map of the technology
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(cells, "techlef", "sky130_fd_sc_hd__nom.tlef"),
                    os.path.join(cells, "lef", "sky130_fd_sc_hd.lef"),
                    os.path.join(kit, "sky130_sram_macros", "lef", f"{sram}.lef"),
                    os.path.abspath("views/pll/blff_pll.lef"),
                    os.path.abspath(partition_lef)]
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Fill the cells and macros with their layouts
# The PLL is a black box and stays an empty cell.
layout.read(os.path.join(cells, "gds", "sky130_fd_sc_hd.gds"))
layout.read(os.path.join(kit, "sky130_sram_macros", "gds", f"{sram}.gds"))
layout.read(partition_gds)
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.bbox().empty() and cell.name not in black_boxes]
if empty:
    print(f"cells without a layout: {empty[:10]}")
    sys.exit(1)

# Copy the top's pin shapes from datatype 16 to 20, so that they count as metal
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
