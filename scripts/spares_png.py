# =============================================================================
# spares_png.py: layout picture with the spare groups marked
# =============================================================================
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, list_path, png_path = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 640

# A group is about 40 um across, a few pixels at this scale, so each is
# drawn as a square of MARK_UM around its cells.
MARK_UM = 40.0

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")

# Technology and cell views
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef",
]
lefdef.read_lef_with_def = False

view = lay.LayoutView()
index = view.load_layout(def_path, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Group boxes from the spare list (name, cell, group, x, y in um)
groups = {}
with open(list_path) as lines:
    next(lines)
    for line in lines:
        fields = line.split()
        x, y = float(fields[3]), float(fields[4])
        box = groups.get(fields[2], (x, y, x, y))
        groups[fields[2]] = (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
mark = layout.layer(db.LayerInfo(1002, 0))
for x1, y1, x2, y2 in groups.values():
    cx = (x1 + x2) / 2
    cy = (y1 + y2) / 2
    half = max(MARK_UM, x2 - x1, y2 - y1) / 2
    top.shapes(mark).insert(db.DBox(cx - half, cy - half, cx + half, cy + half))
properties = lay.LayerPropertiesNode()
properties.source = f"1002/0@{index + 1}"
properties.fill_color = 0x1040F0
properties.frame_color = 0x1040F0
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png_path, width, width)
print(f"spares_png: {len(groups)} groups marked in {png_path}")
