# =============================================================================
# place.tcl: global placement, design repair and detailed placement
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set_thread_count $threads

read_db $build/pdn.odb
read_libraries
read_mode_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
check_constraints func

# The board nets between ports and pads carry the 10 pF board load, which
# lies beyond the pads' Liberty limit. They are kept free of buffers.
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
        [$term getNet] setDoNotTouch 1
    }
}

# =============================================================================
# Ties
# =============================================================================
repair_tie_fanout -separation 5.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5.0 [lindex $tie_high 0]/[lindex $tie_high 1]

# =============================================================================
# Global placement
# =============================================================================
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven
write_db $build/3_1_global_place.odb

# =============================================================================
# Design repair
# =============================================================================
estimate_parasitics -placement

# The test pins are constants under the mode's case analysis, and repair
# leaves constant nets alone, so the scan enable and reset bypass nets of
# about 8,200 pins would stay unbuffered. Repair runs with both pins free.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10

# =============================================================================
# Detailed placement
# =============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

report_design_area
write_db $build/place.odb
