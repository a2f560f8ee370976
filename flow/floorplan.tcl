# =============================================================================
# floorplan.tcl: netlist, die and core outline, pad rows, tracks
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set_thread_count $threads

# =============================================================================
# Netlist and constraints
# =============================================================================
foreach lef $lef_files {
    read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $design
read_mode_constraints func

set buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]
puts "buffers in the netlist: [llength $buffers]"

# =============================================================================
# Outline
# =============================================================================
initialize_floorplan -die_area "0 0 $die_size $die_size" -core_area $core_area -site $site

# =============================================================================
# Pad rows
# =============================================================================
make_fake_io_site -name IOLibSite  -width 1           -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$bondpad_size + $sealring_size}]

# =============================================================================
# Tracks
# =============================================================================
# Tracks on Metal1 to Metal5 follow the cells' grid from the core corner,
# which the platform's own tracks miss.
set core [[ord::get_db_block] getCoreArea]
set x_offset [expr {fmod([ord::dbu_to_microns [$core xMin]] + $track_pitch_x / 2, $track_pitch_x)}]
set y_offset [expr {fmod([ord::dbu_to_microns [$core yMin]] + $track_pitch_y / 2, $track_pitch_y)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $x_offset -x_pitch $track_pitch_x -y_offset $y_offset -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

write_db $build/2_1_outline.odb
