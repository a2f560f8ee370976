# =============================================================================
# pad_ring.tcl: corners, I/O fillers, bond pads and port terminals
# =============================================================================

source flow/config.tcl
set build $::env(BUILD)

read_db $build/2_2_pads.odb

# =============================================================================
# Pad supplies
# =============================================================================
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# =============================================================================
# Corners and fillers
# =============================================================================
place_corners sg13g2_Corner
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# =============================================================================
# Bond pads and terminals
# =============================================================================
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] u_pad_*
place_io_terminals u_pad_*/pad
remove_io_rows

write_db $build/2_3_pad_ring.odb
