# =============================================================================
# finish.tcl: filler cells and the final database, DEF and netlist
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set_thread_count $threads

read_db $build/5_2_eco.odb

# =============================================================================
# Filler cells
# =============================================================================
# Plain fill only, because the kit's decap cells break M1.b beside some
# neighbours. The widest fillers go first. Each filler joins a tooth of
# Activ to the rail's Activ, and rows of the narrow ones made combs of
# thousands of edges, which kept the kit's extra DRC rules busy for hours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
check_supply_pins

# =============================================================================
# Port pins
# =============================================================================
# Each signal port's pin lies on its bond pad, which carries the pad's net on
# every metal. The pin is drawn on Metal5, the top signal layer, rather than
# on the bond pad's TopMetal2 face, which belongs to the package side.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set block  [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} {
        continue
    }
    set boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    foreach box $boxes {
        odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus FIRM
}

# =============================================================================
# Views
# =============================================================================
# The database and the DEF are written before any extraction, which would
# drop the router's patches.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v
