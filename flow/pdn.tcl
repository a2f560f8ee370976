# =============================================================================
# pdn.tcl: core ring, straps, SRAM grids and supply checks
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set_thread_count $threads

read_db $build/scan.odb

# =============================================================================
# Global connections
# =============================================================================
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect
check_supply_pins

# =============================================================================
# Core grid
# =============================================================================
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# Straps keep the technology's directions, TopMetal1 north to south and
# TopMetal2 east to west. Both stay 4 um wide, below the 5 um at which wide
# TopMetal2 spacing applies, and the 10 um rings keep 5 um apart.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# =============================================================================
# SRAM grids
# =============================================================================
# Metal5 straps cross the SRAMs' upright Metal4 pins VDD!, VDDARRAY! and VSS!.
# Their pitch puts a VDD strap over the 39 um of VDD! at the pin edge.
define_pdn_grid -macro -name sram_grid -cells [list $ring_bank_macro $delay_table_macro] \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# =============================================================================
# Checks
# =============================================================================
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/pdn_grid.odb
