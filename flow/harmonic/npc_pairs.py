# Harmonic partition cells whose NPC shapes meet too close

import os
import klayout.db as db

def_path = def_file
list_path = out_file
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd")
tech_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyt")
npc_space = 0.27
print(f"looking for NPC gaps under {npc_space} um in {def_path}")

# Read the placed DEF and the kit's cell layouts
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(kit, "techlef", "sky130_fd_sc_hd__nom.tlef"),
                    os.path.join(kit, "lef", "sky130_fd_sc_hd.lef")]
config.macro_resolution_mode = 2
config.produce_routing = False
config.produce_special_routing = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
layout.read(os.path.join(kit, "gds", "sky130_fd_sc_hd.gds"))

# Check the merged NPC layer for gaps and notches, as the cells stand side by side
npc = layout.find_layer(95, 20)
region = db.Region(top.begin_shapes_rec(npc)).merged()
markers = region.space_check(int(round(npc_space / layout.dbu)))
print(f"NPC gaps: {markers.count()}")

# Name the cell east of each gap, which is to keep one site away from its west neighbour
names = set()
for pair in markers.each():
    box = pair.bbox()
    east = None
    for instance in top.each_inst():
        cell_box = instance.bbox()
        if not cell_box.touches(box) or instance.cell.name.startswith("sky130_fd_sc_hd__fill"):
            continue
        if east is None or cell_box.left > east.bbox().left:
            east = instance
    if east is not None:
        names.add(east.property(1) or east.cell.name)

with open(list_path, "w") as file:
    for name in sorted(names):
        file.write(name + "\n")
print(f"cells to keep one site from their west neighbour: {len(names)}, written to {list_path}")
