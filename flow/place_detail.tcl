# =============================================================================
# place_detail.tcl: design repair and detailed placement
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set_thread_count $threads

read_db $build/3_2_scan_chains.odb
read_libraries
read_mode_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# =============================================================================
# Regions
# =============================================================================
# Global placement has put the lanes, the crossbar and the west units in
# their regions. The regions go before repair, because repair_design failed
# with them on the reset net (RSZ-2008), and the legalizer would push every
# new buffer out of them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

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
