# =============================================================================
# finish.tcl: filler cells and the final database, DEF and netlist
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set_thread_count $threads

read_db $build/5_route.odb

# =============================================================================
# Filler cells
# =============================================================================
# Plain fill only, because the kit's decap cells break M1.b beside some
# neighbours.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
check_supply_pins

# =============================================================================
# Views
# =============================================================================
# The database and the DEF are written before any extraction, which would
# drop the router's patches.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/final.v
