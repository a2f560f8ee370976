# =============================================================================
# eco1_png.py: close-up of the cells that ECO 1 added
# =============================================================================
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, boxes_path, png_path = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 800
MARGIN_UM = 120.0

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
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "1001/0"

# Only the cell outlines are drawn, in grey, below the marks.
view = lay.LayoutView()
index = view.load_layout(def_path, options, False)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Added cells as filled boxes on a layer of their own: new registers in red,
# clock, reset, scan enable and fanout buffers in blue, gates in orange.
# The file gives database units of 1 nm.
marks = {
    "register": (layout.layer(db.LayerInfo(1000, 0)), 0xE02020),
    "buffer":   (layout.layer(db.LayerInfo(1000, 1)), 0x2040E0),
    "gate":     (layout.layer(db.LayerInfo(1000, 2)), 0xF09020),
}
scale = 0.001 / layout.dbu
region = db.Box()
view.clear_layers()
outline = lay.LayerPropertiesNode()
outline.source = f"1001/0@{index + 1}"
outline.frame_color = 0xB0B0B0
outline.fill_color = 0xF0F0F0
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
with open(boxes_path) as lines:
    for line in lines:
        name, master, x0, y0, x1, y1 = line.split()
        box = db.Box(int(int(x0) * scale), int(int(y0) * scale), int(int(x1) * scale), int(int(y1) * scale))
        if master.startswith("sg13g2_sdf"):
            kind = "register"
        elif "_buffer_" in name:
            kind = "buffer"
        else:
            kind = "gate"
        top.shapes(marks[kind][0]).insert(box)
        # Gates and repair cells can lie far out, beside distant loads, so
        # the picture frames the new registers.
        if kind == "register":
            region += box

for kind, (layer, colour) in marks.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Picture
margin = int(MARGIN_UM / layout.dbu)
view.zoom_box(db.DBox(region.enlarged(margin, margin).to_dtype(layout.dbu)))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
height = int(width * region.height() / max(region.width(), 1))
view.save_image(png_path, width, max(min(height, width), width // 3))
