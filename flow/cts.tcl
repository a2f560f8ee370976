# =============================================================================
# cts.tcl: clock trunks, balanced clock trees and post-tree repair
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
# Cell placement procedures
# =============================================================================
# SRAM keep-outs
set core        [$block getCoreArea]
set macro_halo  [ord::microns_to_dbu 4.0]
set core_margin [ord::microns_to_dbu 5.0]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
                                  [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
    }
}

# A point (dbu) inside an SRAM moves to the nearest edge of the SRAM.
proc legal_point {x y} {
    global core core_margin macro_boxes
    set x [expr {int($x)}]
    set y [expr {int($y)}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set x [expr {max([$core xMin] + $core_margin, min([$core xMax] - $core_margin, $x))}]
        set y [expr {max([$core yMin] + $core_margin, min([$core yMax] - $core_margin, $y))}]
        set moved 0
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            set steps [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $steps] 0] distance x y
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}

# Cells and nets
proc place_cell {master name x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [legal_point $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}

# =============================================================================
# Trunks
# =============================================================================
# Each clock runs from its pad north through the south centre, along the south
# table channel and up the gap between u_ring_bank[3] and u_ring_bank[4] to the
# middle of the spine. The corners below are in core coordinates (um); the two
# trunks share the 50 um gap side by side.
set trunk_buffer  sg13g2_buf_16
set trunk_step    700.0
set trunk_channel 670.0
set spine_middle  {1300.0 1300.0}

array set trunk_column {clk 1055.0 clk_brd 1079.0}
array set trunk_pad    {clk u_pad_clk clk_brd u_pad_clk_brd}

# A buffer at (x, y) in core um takes over every load of the net.
proc insert_driver {net master name x y} {
    global block core
    set loads  [$net getITerms]
    set buffer [place_cell $master $name [expr {[$core xMin] + [ord::microns_to_dbu $x]}] \
                                         [expr {[$core yMin] + [ord::microns_to_dbu $y]}]]
    set driven [clock_net "${name}_net"]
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
    global block core trunk_buffer trunk_step
    set pin [[$block findInst $pad_name] findITerm p2c]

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
        set net [insert_driver $net $trunk_buffer "trunk_${name}_$index" {*}$place]
        incr index
    }
    puts "trunk $name: $index buffers, [llength [$net getITerms]] pins on [$net getName]"
    return $net
}

foreach clock {clk clk_brd} {
    set column $trunk_column($clock)
    set trunk_end($clock) [build_trunk $clock $trunk_pad($clock) [list \
        [list [expr {$clock eq "clk" ? 1299.0 : 1481.0}] $trunk_channel] \
        [list $column $trunk_channel] \
        [list $column 1100.0] \
        $spine_middle]]
}
set root_x [expr {[$core xMin] + [ord::microns_to_dbu [lindex $spine_middle 0]]}]
set root_y [expr {[$core yMin] + [ord::microns_to_dbu [lindex $spine_middle 1]]}]

# =============================================================================
# Tree builder
# =============================================================================
# Trees are built top down. A set of sinks is split by count along the longer
# side of its bounding box, and each part gets a subtree of its own. Each
# buffer stands at the point of its sinks' bounding box nearest to its driver,
# which lies on a shortest path to every sink below, so that no path turns
# back.
set tree_buffer    sg13g2_buf_16
set leaf_buffer    sg13g2_buf_8
set leaf_size      8
set leaf_span      [ord::microns_to_dbu 200.0]
set branch_size    8
set wide_span      [ord::microns_to_dbu 800.0]
set repeater_step  [ord::microns_to_dbu 500.0]
set repeater_count 0

proc split_sinks {items size} {
    set count [llength $items]
    set parts [expr {($count + $size - 1) / $size}]
    if {$parts <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set first  [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $size] \
                   [split_sinks [lrange $sorted $first end] $size]]
}

# Nearest point of the sinks' box and the box's half perimeter
proc nearest_point {sinks x y} {
    set xs [lmap item $sinks {lindex $item 1}]
    set ys [lmap item $sinks {lindex $item 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    return [list [expr {max($x0, min($x1, $x))}] [expr {max($y0, min($y1, $y))}] [expr {$x1 - $x0 + $y1 - $y0}]]
}

# Repeaters on long connections
proc attach {net from_x from_y iterm to_x to_y} {
    global tree_buffer repeater_step repeater_count
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set segments [expr {int(ceil(double($distance) / $repeater_step))}]
    for {set i 1} {$i < $segments} {incr i} {
        set fraction [expr {double($i) / $segments}]
        set repeater [place_cell $tree_buffer "clock_repeater_$repeater_count" \
            [expr {$from_x + ($to_x - $from_x) * $fraction}] [expr {$from_y + ($to_y - $from_y) * $fraction}]]
        set driven [clock_net "clock_repeater_${repeater_count}_net"]
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $driven
        set net $driven
        incr repeater_count
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# A branch buffer that stands beside its driver and drives only buffers is
# removed, and its loads join the driver, as far as the fanout allows. This
# saves a stage where a split leaves two buffers on one spot.
set merge_distance [ord::microns_to_dbu 40.0]

proc merge_branches {branches x y} {
    global merge_distance branch_size
    set merged {}
    set remaining [llength $branches]
    foreach item [lsort -integer -index 3 [lmap item $branches {
            list {*}$item [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]}]] {
        incr remaining -1
        set inst [[lindex $item 0] getInst]
        set loads {}
        if {[lindex $item 3] <= $merge_distance && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            set loads [net_sinks [[$inst findITerm X] getNet]]
            foreach load $loads {
                if {![string match clock_* [[[lindex $load 0] getInst] getName]]} {
                    set loads {}
                    break
                }
            }
        }
        if {[llength $loads] && [llength $merged] + [llength $loads] + $remaining <= $branch_size} {
            set net [[$inst findITerm X] getNet]
            foreach load $loads {
                [lindex $load 0] disconnect
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            lappend merged {*}$loads
        } else {
            lappend merged [lrange $item 0 2]
        }
    }
    return $merged
}

# Sinks are {iterm x y} in dbu, and the subtree is driven from (x, y). The
# result is the input of the subtree's buffer with its place.
proc build_subtree {sinks name from_x from_y} {
    global tree_buffer leaf_buffer leaf_size leaf_span branch_size wide_span
    set count [llength $sinks]
    lassign [nearest_point $sinks $from_x $from_y] x y span
    lassign [legal_point $x $y] x y
    if {$count <= $leaf_size && $span <= $leaf_span} {
        set master   $leaf_buffer
        set branches $sinks
    } else {
        if {$count <= $leaf_size} {
            set parts [expr {min($count, int(ceil(double($span) / $leaf_span)))}]
        } else {
            set parts [expr {$span > $wide_span ? 4 : min($branch_size, ($count + $leaf_size - 1) / $leaf_size)}]
        }
        set size  [expr {($count + $parts - 1) / $parts}]
        set branches {}
        set index 0
        foreach part [split_sinks $sinks $size] {
            lappend branches [build_subtree $part "${name}_$index" $x $y]
            incr index
        }
        set branches [merge_branches $branches $x $y]
        if {[llength $branches] == 1} {
            return [lindex $branches 0]
        }
        set master $tree_buffer
    }
    set buffer [place_cell $master $name $x $y]
    set driven [clock_net "${name}_net"]
    [$buffer findITerm X] connect $driven
    foreach item $branches {
        attach $driven $x $y {*}$item
    }
    return [list [$buffer findITerm A] $x $y]
}

proc build_tree {net x y sinks name} {
    attach $net $x $y {*}[build_subtree $sinks $name $x $y]
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks [list $iterm {*}[pin_place $iterm]]
        }
    }
    return $sinks
}

# =============================================================================
# Clock gates
# =============================================================================
# A gate moves to the point of its registers' bounding box nearest to the
# spine middle, so that a gate whose registers span the die stands at the
# middle. The first buffer of its tree stands beside it, since the kit's
# sg13g2_slgcp_1 is weak.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    lassign [nearest_point [net_sinks $net] $root_x $root_y] x y span
    lassign [legal_point $x $y] x y
    $inst setLocation $x $y
    lappend gates [list $inst $span]
}
set gates [lsort -integer -decreasing -index 1 $gates]

# Gated trees
set index 0
foreach item $gates {
    set inst [lindex $item 0]
    lassign [$inst getLocation] x y
    set net [[$inst findITerm GCLK] getNet]
    build_tree $net $x $y [net_sinks $net] "clock_gate_$index"
    incr index
}

# =============================================================================
# Clock trees
# =============================================================================
# Registers, SRAM clock pins and clock gates of CLK get separate trees from the
# spine middle, so that each can be delayed on its own. The five widest gated
# trees are the deepest, so their gates take the trunk end directly.
set wide_gates [lmap item [lrange $gates 0 4] {[lindex $item 0] getName}]
set groups {registers {} srams {} gates {}}
foreach item [net_sinks $trunk_end(clk)] {
    set inst [[lindex $item 0] getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend groups srams $item
    } elseif {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        dict lappend groups registers $item
    } elseif {[$inst getName] in $wide_gates} {
        attach $trunk_end(clk) $root_x $root_y {*}$item
    } else {
        dict lappend groups gates $item
    }
}
puts "clock gates straight from the trunk: [join $wide_gates {, }]"
dict for {name sinks} $groups {
    build_tree $trunk_end(clk) $root_x $root_y $sinks "clock_$name"
    puts "CLK $name: [llength $sinks] sinks"
}

# Board clock
set sinks [net_sinks $trunk_end(clk_brd)]
build_tree $trunk_end(clk_brd) $root_x $root_y $sinks clock_board
puts "CLK_BRD: [llength $sinks] sinks"
puts "clock repeaters: $repeater_count"

# Legalization
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Balancing
# =============================================================================
# Each branch of a tree node is delayed at its input to the latest branch of
# that node, from the trunk ends down to the leaf buffers. Delay cells go in
# one at a time while their typical delay, plus 12% for the slower slew they
# leave, fits to within 30 ps, and the timer reads back what they add. SRAM
# clock pins count as sram_lead later than they are, so that they end up that
# much ahead of the registers.
set sram_lead      0.20
set balance_margin 0.04
set delay_cells    {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd1_1 0.31 sg13g2_buf_2 0.15}
set clock_names    {trunk_* clock_*}
set delay_count    0

proc is_clock_cell {inst} {
    global clock_names
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        return 1
    }
    foreach pattern $clock_names {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Latest sink arrival below a clock cell and the sink that has it;
# branches(name) lists its clock-cell loads with their input pins.
proc latest_below {inst} {
    global branches latest latest_pin sram_lead
    set name [$inst getName]
    set branches($name) {}
    set worst -1.0
    set worst_pin ""
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin  "[$load getName]/[[$iterm getMTerm] getName]"
            if {[is_clock_cell $load]} {
                set arrival [latest_below $load]
                set sink    $latest_pin([$load getName])
                lappend branches($name) [list [$load getName] $pin]
            } else {
                set arrival [get_property [get_pins $pin] arrival_max_rise]
                set sink    $pin
                if {[[$load getMaster] isBlock]} {
                    set arrival [expr {$arrival + $sram_lead}]
                }
            }
            if {$arrival > $worst} {
                set worst     $arrival
                set worst_pin $sink
            }
        }
    }
    set latest($name)     $worst
    set latest_pin($name) $worst_pin
    return $worst
}

# The delay is read at the branch's latest sink, since the slower slew behind
# a delay cell also slows the stages below it.
proc insert_delay {load pin amount} {
    global block delay_cells delay_count latest_pin
    lassign [[$block findInst $load] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set output [get_pins $latest_pin($load)]
    set start  [get_property $output arrival_max_rise]
    set added  0.0
    foreach {cell delay} $delay_cells {
        while {1.12 * $delay <= $amount - $added + 0.03} {
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location \
                -buffer_name "clock_delay_$delay_count" -net_name "clock_delay_${delay_count}_net"
            incr delay_count
            set added [expr {[get_property $output arrival_max_rise] - $start}]
        }
    }
}

proc balance {name target} {
    global branches latest balance_margin
    foreach branch $branches($name) {
        lassign $branch load pin
        if {$target - $latest($load) > $balance_margin} {
            insert_delay $load $pin [expr {$target - $latest($load)}]
        }
        balance $load $latest($load)
    }
}

# The second pass, after legalization, tops up to the same target.
set ends [list [$block findInst trunk_clk_2] [$block findInst trunk_clk_brd_2]]
foreach pass {1 2} {
    set latest_sink [tcl::mathfunc::max {*}[lmap end $ends {latest_below $end}]]
    if {$pass == 1} {
        set target $latest_sink
    }
    set before $delay_count
    foreach end $ends {
        balance [$end getName] $target
    }
    puts "balancing pass $pass: latest sink [format %.3f $latest_sink] ns, target [format %.3f $target] ns,\
          [expr {$delay_count - $before}] delay cells"
    detailed_placement
    estimate_parasitics -placement
}

# Clock cells are fixed where the tree was timed.
foreach inst [$block getInsts] {
    if {[is_clock_cell $inst]} {
        $inst setPlacementStatus FIRM
    }
}
global_connect
write_db $build/4_1_cts_tree.odb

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

# The test pins are constants under the mode's case analysis, and repair
# leaves constant nets alone, so the scan enable and reset bypass nets would
# stay unbuffered and the shift paths without hold repair. Repair runs with
# both pins free.
#
# The margins allow for routed parasitics. With a 10% slew margin the SRAM
# data inputs came out 5% over their limit after extraction, and with a
# 0.05 ns hold margin the board phase sample missed hold by 0.061 ns.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold  -hold_margin 0.10 -max_buffer_percent 30

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# =============================================================================
# Reports
# =============================================================================
read_mode_constraints func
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
