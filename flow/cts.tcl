# =============================================================================
# cts.tcl: clock trunks, clock trees and post-tree timing repair
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set_thread_count $threads

read_db $build/place.odb
read_libraries {slow fast}
read_mode_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build/reports

# The spine region has placed the lanes and the crossbar. It is removed here,
# because the legalizer keeps every new clock and repair buffer out of it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# =============================================================================
# Trunks
# =============================================================================
# Each clock runs from its pad north through the south centre, along the south
# table channel and up the gap between u_ring_bank[3] and u_ring_bank[4] to the
# middle of the spine. The corners below are in core coordinates (um); the two
# trunks share the 50 um gap side by side.
set clock_buffer  sg13g2_buf_16
set trunk_step    700.0
set trunk_channel 670.0
set spine_middle  {1300.0 1300.0}

array set trunk_column {clk 1055.0 clk_brd 1079.0}
array set trunk_pad    {clk u_pad_clk clk_brd u_pad_clk_brd}

# A buffer at (x, y) in core um takes over every load of the net.
proc insert_driver {net name x y} {
    global clock_buffer
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set loads  [$net getITerms]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
    $buffer setLocation [expr {[$core xMin] + [ord::microns_to_dbu $x]}] \
                        [expr {[$core yMin] + [ord::microns_to_dbu $y]}]
    $buffer setPlacementStatus PLACED
    set driven [odb::dbNet_create $block "${name}_net"]
    $driven setSigType CLOCK
    foreach iterm $loads {
        if {[$iterm isOutputSignal]} {
            continue
        }
        $iterm disconnect
        $iterm connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    return $driven
}

proc build_trunk {name pad_name corners} {
    global trunk_step
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set pin   [[$block findInst $pad_name] findITerm p2c]

    # Buffer places along the corners, one every trunk_step, the last on the
    # final corner.
    lassign [$pin getAvgXY] found pin_x pin_y
    set points [list [list [ord::dbu_to_microns [expr {$pin_x - [$core xMin]}]] \
                           [ord::dbu_to_microns [expr {$pin_y - [$core yMin]}]]]]
    lappend points {*}$corners
    set places {}
    set travelled 0.0
    set next $trunk_step
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$next < $travelled + $length} {
            set fraction [expr {($next - $travelled) / $length}]
            lappend places [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
            set next [expr {$next + $trunk_step}]
        }
        set travelled [expr {$travelled + $length}]
    }
    lappend places [lindex $points end]

    set net [$pin getNet]
    set index 0
    foreach place $places {
        set net [insert_driver $net "trunk_${name}_$index" {*}$place]
        incr index
    }
    puts "trunk $name: $index buffers, [llength [$net getITerms]] pins on [$net getName]"
}

foreach clock {clk clk_brd} {
    set column $trunk_column($clock)
    build_trunk $clock $trunk_pad($clock) [list \
        [list [expr {$clock eq "clk" ? 1299.0 : 1481.0}] $trunk_channel] \
        [list $column $trunk_channel] \
        [list $column 1100.0] \
        $spine_middle]
}

# =============================================================================
# Clock gate drivers
# =============================================================================
# The kit has the gate sg13g2_slgcp_1 in one small size only, and it cannot
# drive the wire to the root of its own tree. Each gate gets a strong buffer
# beside it.
set core [[ord::get_db_block] getCoreArea]
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    lassign [$inst getLocation] x y
    insert_driver [[$inst findITerm GCLK] getNet] "gate_driver_$gate_count" \
        [ord::dbu_to_microns [expr {$x - [$core xMin]}]] [ord::dbu_to_microns [expr {$y - [$core yMin]}]]
    incr gate_count
}
puts "clock gate drivers: $gate_count"
global_connect

# Trunk buffers and gate drivers are legalized once and then fixed, so that
# later placement keeps them on the planned path.
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match trunk_* [$inst getName]] || [string match gate_driver_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# =============================================================================
# Clock trees
# =============================================================================
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# eight sinks at most and the root is buffered every 300 um. The tree gets no
# non-default rule, because timing repair on such a tree stops with ODB-0445.
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf                     sg13g2_buf_16 \
    -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers     300 \
    -apply_ndr                    none \
    -dont_use_dummy_load \
    -repair_clock_nets

set_propagated_clock [all_clocks]
detailed_placement
global_connect
write_db $build/4_1_cts_tree.odb

estimate_parasitics -placement
report_clock_skew -digits 3 > $build/reports/cts_tree_skew.txt
report_clock_latency -digits 3 > $build/reports/cts_tree_latency.txt
foreach corner {slow fast} {
    puts "tree only, corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 3
}

# =============================================================================
# Timing repair
# =============================================================================
# The constraints are read again with the tree built, so that the port
# budgets count from the propagated clock arrivals.
set ::clock_tree_built 1
read_mode_constraints func
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold  -hold_margin 0.05 -max_buffer_percent 30

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
report_clock_skew -digits 3 > $build/reports/cts_skew.txt
foreach corner {slow fast} {
    puts "repaired, corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 3
}
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_drv.txt
report_design_area

write_db $build/4_cts.odb
