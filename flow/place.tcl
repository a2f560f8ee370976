# =============================================================================
# place.tcl: ties and global placement in the regions
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set_thread_count $threads

read_db $build/pdn.odb
read_libraries
read_mode_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
check_constraints func

# The board nets between ports and pads carry the 10 pF board load, which
# lies beyond the pads' Liberty limit. They are kept free of buffers.
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
        [$term getNet] setDoNotTouch 1
    }
}

# =============================================================================
# Ties
# =============================================================================
repair_tie_fanout -separation 5.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5.0 [lindex $tie_high 0]/[lindex $tie_high 1]

# A ring bank's pins face the spine, so the ties of its unused inputs join the
# spine group. Outside it they were placed halfway up the gaps between banks,
# and their nets crossed the banks, where Metal2 to Metal4 are blocked.
set block [ord::get_db_block]
set spine [$block findGroup spine]
set bank_ties 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isInputSignal]} {
            continue
        }
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] getName] eq $ring_bank_macro} {
                $spine addInst $inst
                incr bank_ties
                break
            }
        }
    }
}
puts "ring bank ties in the spine: $bank_ties"

# =============================================================================
# Global placement
# =============================================================================
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven
write_db $build/3_1_global_place.odb
