# =============================================================================
# route.tcl: global route, antenna repair and detailed route
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set_thread_count $threads

read_db $build/4_cts.odb
read_libraries {slow fast}
set ::clock_tree_built 1
read_mode_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
file mkdir $build/reports

# =============================================================================
# Global route
# =============================================================================
# Metal2 carries most pin access, so it keeps the largest reserve. With these
# reserves detailed routing takes about half the time of a flat 0.2.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "global route, corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_global_drv.txt

# =============================================================================
# Antennas
# =============================================================================
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
global_connect
write_db $build/5_1_global_route.odb

if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
    exit
}

# =============================================================================
# Detailed route
# =============================================================================
# place_io_terminals gives each signal port a pin on its bond pad and one on
# the pad cell's pad tab below it. The detailed router takes one pin a port
# (DRT-0302), so the tab's pin goes, and the bond pad's stays for the label.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL" || [llength [$term getBPins]] < 2} {
        continue
    }
    set kept ""
    foreach pin [$term getBPins] {
        set box  [lindex [$pin getBoxes] 0]
        set area [expr {double([$box getDX]) * [$box getDY]}]
        if {$kept eq "" || $area > [lindex $kept 1]} {
            set kept [list $pin $area]
        }
    }
    foreach pin [$term getBPins] {
        if {$pin ne [lindex $kept 0]} {
            odb::dbBPin_destroy $pin
        }
    }
}

detailed_route \
    -droute_end_iter      64 \
    -output_drc           $build/reports/route_drc.rpt \
    -verbose              1

# =============================================================================
# Antennas on the routed layout
# =============================================================================
# Detailed routing leaves about ten nets over the ratio (run R1). Each round
# puts diodes on them and routes the changes again.
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp
    check_placement
    detailed_route \
        -droute_end_iter      64 \
        -output_drc           $build/reports/route_drc.rpt \
        -verbose              1
    incr round
}
check_antennas -report_file $build/reports/antenna.txt
write_db $build/5_route.odb
