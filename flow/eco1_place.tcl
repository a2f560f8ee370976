# =============================================================================
# eco1_place.tcl: legalization and incremental route of ECO 1
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set lists $::env(ECO1_LISTS)
set_thread_count $threads

read_db $::env(ECO1_EDIT)
read_libraries {slow fast}
set ::clock_tree_built 1
read_mode_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
file mkdir $build/reports
global_connect
check_supply_pins

set block [ord::get_db_block]
set added [dict create]
set file [open $lists/cells_added_db.txt]
foreach name [split [string trim [read $file]] "\n"] {
    dict set added $name 1
}
close $file

# =============================================================================
# Legalization
# =============================================================================
# Only the new cells move. Every start cell is locked around the placer.
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: new cell $name is not in the database"
    }
}

# =============================================================================
# Slew, capacitance, fanout and setup of the patched nets
# =============================================================================
# A copied gate can sit far from some of its loads (run E3 left a 1x gate
# on a net of 900 um at 2.64 ns of slew). repair_design buffers the patched
# nets only: every other net and every start cell is held, and the new
# buffers are legalized as the new cells were.
set patched [dict create]
set file [open $lists/nets_touched_db.txt]
foreach name [split [string trim [read $file]] "\n"] {
    dict set patched $name 1
}
close $file
foreach name [dict keys $added] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set patched [[$iterm getNet] getName] 1
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $patched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set held_cells {}
set held_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
        dict set held_names [$inst getName] 1
    }
}
set before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# The copied gates are single-drive cells spread between inputs and loads up
# to 1 mm apart (run E4 missed setup by 0.189 ns on count_malformed at
# slow), so the patched paths get setup repair as well, with margin for the
# routed parasitics.
report_checks -path_delay max -group_path_count 3 -format end -digits 3
repair_timing -setup -setup_margin 0.3
report_checks -path_delay max -group_path_count 3 -format end -digits 3
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
puts "eco1: repair_design and repair_timing added [expr {[llength [$block getInsts]] - $before}] cells on the patched nets"

foreach inst [$block getInsts] {
    if {![dict exists $held_names [$inst getName]] && ![dict exists $added [$inst getName]]} {
        dict set added [$inst getName] 1
    }
}
set locked {}
foreach inst $held_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set file [open $lists/cells_added_placed.txt w]
puts $file [join [lsort [dict keys $added]] "\n"]
close $file

# The dry run stops here, with the fillers put back as the finish stage
# puts them, so that the change can be counted before any routing.
if {[info exists ::env(ECO1_DRY_RUN)] && $::env(ECO1_DRY_RUN)} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement
    write_db $lists/dry_run.odb
    exit
}

# =============================================================================
# Incremental route
# =============================================================================
# Every net on a new cell, and every start net that gained or lost a pin,
# is routed again. All other wires stay.
set touched [dict create]
foreach name [dict keys $added] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
set file [open $lists/nets_touched_db.txt]
foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
close $file
# A net made before the incremental router started is unknown to it, and
# rejoining its pins or moving its cells does not add it (run E1 left 69 such
# nets without guides or wires). Each net without a wire is therefore made
# anew under its name, which the router does take.
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        continue
    }
    if {[llength [$net getBTerms]]} {
        error "eco1: net $name of a port has no wire"
    }
    set fresh [odb::dbNet_create $block "${name}_eco1_new"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    dict set touched $name $fresh
}
puts "eco1: [dict size $added] new cells, [dict size $touched] nets routed again"
set routed [open $lists/nets_rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $routed $name
}
close $routed

global_route -end_incremental -congestion_report_file $build/reports/eco1_congestion.rpt
global_connect

detailed_route \
    -droute_end_iter      64 \
    -output_drc           $build/reports/eco1_route_drc.rpt \
    -verbose              1

set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp
    check_placement
    detailed_route \
        -droute_end_iter      64 \
        -output_drc           $build/reports/eco1_route_drc.rpt \
        -verbose              1
    incr round
}
check_antennas -report_file $build/reports/eco1_antenna.txt

# Every signal net with a driver and a load must have a wire by now.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 &&
        [llength [$net getBTerms]] == 0} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco1: [llength $unrouted] nets without wires, first [lrange $unrouted 0 9]"
}
write_db $build/5_route.odb
