# =============================================================================
# views.tcl: one hand-off view of the finished chip
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set view  $::env(VIEW)
set views $build/views
set_thread_count $threads

if {$view ni {lef netlist spef sdc liberty}} {
    error "unknown view $view"
}

# The finished database is read and never written back. Extraction rewrites
# the router's patches in memory, and write_db here would keep them.
read_db $build/final.odb

# =============================================================================
# Abstract and netlist
# =============================================================================
if {$view eq "lef"} {
    write_abstract_lef $views/$design.lef
}

if {$view eq "netlist"} {
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v
}

# =============================================================================
# Parasitics
# =============================================================================
# The kit's extraction rules are nominal. Capacitance is scaled 12% up at the
# slow corner and down at the fast one, as sign-off does for maximum and
# minimum RC.
if {$view eq "spef"} {
    set corner $::env(CORNER)
    array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
    write_spef $views/${design}_$corner.spef
}

# =============================================================================
# Constraints
# =============================================================================
# The SDC names library cells only, so any corner's Liberty serves.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    read_libraries slow
    set ::clock_tree_built 1
    read_mode_constraints $mode
    write_sdc -no_timestamp $views/${design}_$mode.sdc
}

# =============================================================================
# Timing model
# =============================================================================
# Only the one corner is loaded. With several corners loaded, the model of the
# fast corner takes the slow corner's delays and hides hold misses. Note that
# the model's arcs leave out the SDC's 5% timing derate and the clock
# uncertainty, which the user of the model applies.
if {$view eq "liberty"} {
    set mode   $::env(MODE)
    set corner $::env(CORNER)
    read_libraries $corner
    set ::clock_tree_built 1
    read_mode_constraints $mode
    read_spef $views/${design}_$corner.spef
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
        $views/${design}_${mode}_$corner.lib
}
