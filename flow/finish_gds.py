# =============================================================================
# finish_gds.py: final DEF streamed to GDS with the cells' layouts
# =============================================================================

import os
import sys

import klayout.db as db

DESIGN = "msap_chip"

# The kit ships these SRAM leaf cells as empty placeholders.
EMPTY_ALLOWED = ("RM_IHPSG13_1P_BITKIT_16x2_",)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_macros = ("RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_2048x64_c2_bm_bist")

lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
] + [f"{kit}/sg13g2_sram/lef/{macro}.lef" for macro in sram_macros]

gds_files = [
    f"{platform}/gds/sg13g2_stdcell.gds",
    f"{platform}/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
] + [f"{kit}/sg13g2_sram/gds/{macro}.gds" for macro in sram_macros]

def_file, gds_file = sys.argv[1], sys.argv[2]
for path in lef_files + gds_files + [def_file, f"{platform}/sg13g2.map"]:
    if not os.path.isfile(path):
        sys.exit(f"finish_gds.py: {path} not found")

# =============================================================================
# DEF with LEF abstracts
# =============================================================================
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != DESIGN:
    sys.exit(f"finish_gds.py: top cell {top.name}, expected {DESIGN}")

# =============================================================================
# Cell layouts
# =============================================================================
# Each master that the DEF places is cleared and filled from the kit's GDS.
used = {layout.cell(index).name: index for index in top.called_cells()}
replaced = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in used or cell.name in replaced:
            continue
        target = layout.cell(used[cell.name])
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

macros = set()
for path in lef_files:
    with open(path) as handle:
        macros |= {line.split()[1] for line in handle if line.startswith("MACRO ")}
missing = sorted(name for name in used if name in macros and name not in replaced
                 and not name.startswith(EMPTY_ALLOWED))
print(f"masters placed {sum(name in macros for name in used)}, from GDS {len(replaced)}")
if missing:
    sys.exit(f"finish_gds.py: no layout for {missing[:10]}")

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED)]
if empty:
    sys.exit(f"finish_gds.py: empty cells {empty[:10]}")

layout.cleanup()
save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(gds_file, save)
print(f"wrote {gds_file}")
