# =============================================================================
# eco.tcl: slew and hold repair on the routed chip
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set_thread_count $threads

read_db $build/5_route.odb
read_libraries {slow fast}
set ::clock_tree_built 1
read_mode_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
file mkdir $build/reports

# =============================================================================
# Extracted parasitics
# =============================================================================
# flow/extract.tcl writes them in a session of its own.
foreach corner {slow fast} {
    read_spef -corner $corner $build/route_$corner.spef
}

proc report_corners {title} {
    foreach corner {slow fast} {
        puts "$title, corner $corner"
        report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 3
        report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_corners "routed"

# =============================================================================
# Repair
# =============================================================================
# The antenna diodes of the routed layout load some long nets past the slew
# limit, and a few scan paths miss hold at the fast corner by a few
# picoseconds. Both are repaired on the extracted parasitics. repair_design
# is not used: it counts the diodes as fanout and buffers nets that need
# nothing, and it judges slew on its own estimate, not on the SPEF.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Each driver of a pin over its slew limit goes up one drive strength. The
# output pad pins are held to their delay tables instead (board load).
tee -quiet -variable slew_report "report_check_types -max_slew -violators"
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name] ||
        [string match "u_pad_*" $pin_name]} {
        continue
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set cell   [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
            continue
        }
        foreach larger {2 4 8 16} {
            if {$larger > $drive && [llength [get_lib_cells -quiet */${family}_$larger]]} {
                puts "eco: [get_full_name $driver] of $pin_name, $master to ${family}_$larger"
                replace_cell [get_full_name $cell] ${family}_$larger
                break
            }
        }
    }
}

unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 2

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [$inst getPlacementStatus] eq "LOCKED" &&
        [lindex $before($name) 2] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Every net on a new, resized or moved cell is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
        [lindex $before($name) 1] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

# =============================================================================
# Detailed route
# =============================================================================
detailed_route \
    -droute_end_iter      64 \
    -output_drc           $build/reports/eco_drc.rpt \
    -verbose              1

set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp
    check_placement
    detailed_route \
        -droute_end_iter      64 \
        -output_drc           $build/reports/eco_drc.rpt \
        -verbose              1
    incr round
}
check_antennas -report_file $build/reports/eco_antenna.txt
write_db $build/5_2_eco.odb

# =============================================================================
# Reports
# =============================================================================
# The database is written, so extraction can rewrite the router's patches.
array set capacitance_scale {slow 1.12 fast 0.88}
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
    write_spef $build/eco_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_$corner.spef
}
read_mode_constraints func
report_corners "after the ECO"
