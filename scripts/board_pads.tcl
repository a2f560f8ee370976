# =============================================================================
# board_pads.tcl: board pad timing against the pin budgets
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set_thread_count $threads

set database $::env(DATABASE)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# =============================================================================
# Budgets
# =============================================================================
# Times in ns at the pin, from the CLK_BRD pin edge. Each can be overridden
# by an environment variable BUDGET_<NAME>, which the fault target uses.
set budgets [dict create \
    output_max 12.0 \
    output_min 0.0  \
    input_max  10.5 \
    input_min  2.0  \
    ready_max  12.5 \
    ready_min  2.0]
dict for {name value} $budgets {
    if {[info exists ::env(BUDGET_[string toupper $name])]} {
        dict set budgets $name $::env(BUDGET_[string toupper $name])
    }
}

set input_ports  {in_data[0] in_data[1] in_data[2] in_data[3] in_data[4] in_data[5] in_data[6] in_data[7]
                  in_valid in_sop out_ready}
set output_ports {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]
                  out_valid out_irq out_overrun}

# =============================================================================
# Design, corner and mode
# =============================================================================
# One corner is loaded in each session, because with several corners the
# clock latencies of the corners mix.
read_db $database
read_libraries $corner
set ::clock_tree_built 1
read_mode_constraints $mode
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# =============================================================================
# Parasitics
# =============================================================================
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# A SPEF written by the sign-off run may use | as its divider, since the
# flat netlist has slashes in names.
if {$spef ne ""} {
    set handle [open $spef]
    set divider /
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $handle
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    set parasitics "read from $spef"
} elseif {$routed} {
    # The kit's extraction rules are nominal. Capacitance is scaled 12% up at
    # the slow corner and down at the fast one, as for the sign-off corners
    # with maximum and minimum RC.
    array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
    close [file tempfile extracted board_pads.spef]
    write_spef $extracted
    read_spef $extracted
    file delete $extracted
    set parasitics "extracted with IHP_rcx_patterns.rules, capacitance x$capacitance_scale($corner)"
} else {
    estimate_parasitics -placement
    set parasitics "ESTIMATED FROM PLACEMENT: the database is not routed, and these figures are no sign-off"
    puts "NOTE: $database has no routed signal net, so parasitics are estimated from placement"
}

# =============================================================================
# Measurement
# =============================================================================
# Output figures are the arrival at the port after the launching clock edge.
# Input figures are the largest (setup) and smallest (hold) input delay that
# the pad accepts, the SDC's delay moved by the slack.
proc launch_edge {path_end} {
    set clock  [get_property $path_end startpoint_clock]
    set half   [expr {[get_property $clock period] / 2.0}]
    set first  [get_property [lindex [get_property $path_end points] 0] arrival]
    return [expr {floor($first / $half) * $half}]
}

proc worst_path {port direction delay} {
    set worst ""
    foreach path_end [find_timing_paths -$direction [get_ports $port] -path_delay $delay -group_path_count 1] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

set rows {}
set failures 0
foreach port [concat $input_ports $output_ports] {
    set direction [expr {$port in $input_ports ? "from" : "to"}]
    set prefix    [expr {$port eq "out_ready" ? "ready" : $port in $input_ports ? "input" : "output"}]
    if {[get_ports -quiet $port] eq ""} {
        lappend rows [list $port - - - - - "FAIL: no such port"]
        incr failures
        continue
    }
    foreach delay {max min} {
        set check  [expr {$direction eq "from" ? ($delay eq "max" ? "setup" : "hold") : ($delay eq "max" ? "valid" : "held")}]
        set budget [dict get $budgets ${prefix}_$delay]
        set path_end [worst_path $port $direction $delay]
        if {$path_end eq ""} {
            lappend rows [list $port $check - - $budget - "FAIL: unconstrained"]
            incr failures
            continue
        }
        set launch [get_name [get_property $path_end startpoint_clock]]
        set capture [get_name [get_property $path_end endpoint_clock]]
        set board_clock [expr {$direction eq "from" ? $launch : $capture}]
        set slack [get_property $path_end slack]
        if {$direction eq "from"} {
            set input_delay [get_property [lindex [get_property $path_end points] 0] arrival]
            if {$delay eq "max"} {
                set figure [expr {$input_delay + $slack}]
                set margin [expr {$figure - $budget}]
            } else {
                set figure [expr {$input_delay - $slack}]
                set margin [expr {$budget - $figure}]
            }
        } else {
            set arrival [get_property [lindex [get_property $path_end points] end] arrival]
            set figure [expr {$arrival - [launch_edge $path_end]}]
            set margin [expr {$delay eq "max" ? $budget - $figure : $figure - $budget}]
        }
        set verdict [expr {$margin >= 0 ? "PASS" : "FAIL"}]
        if {$board_clock ne "CLK_BRD"} {
            set verdict "FAIL: timed on $board_clock"
        }
        if {$verdict ne "PASS"} {
            incr failures
        }
        lappend rows [list $port $check "$launch>$capture" [format %.3f $figure] [format %.3f $budget] \
            [format %.3f $margin] $verdict]
    }
}

# =============================================================================
# Report
# =============================================================================
puts ""
puts "board pads, mode $mode, corner $corner ($::cell_corner($corner)), [file tail $database]"
puts "parasitics: $parasitics"
puts "inputs: figure is the input delay the pad accepts, setup the largest and hold the smallest"
puts "outputs: figure is the clock-to-output at the pin into the SDC's load, valid the latest and held the earliest"
puts [format "%-12s %-6s %-16s %8s %8s %8s  %s" port check clocks figure budget slack verdict]
foreach row $rows {
    puts [format "%-12s %-6s %-16s %8s %8s %8s  %s" {*}$row]
}
puts "board pads $mode $corner: [expr {$failures ? "FAIL, $failures misses" : "PASS"}]"
if {$failures} {
    exit 1
}
