# =============================================================================
# common.tcl: libraries, checked constraints and supply checks
# =============================================================================

# =============================================================================
# Libraries
# =============================================================================
proc read_libraries {{corners ""}} {
    global corner_names
    if {$corners eq ""} {
        set corners $corner_names
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# =============================================================================
# Constraints
# =============================================================================
# OpenSTA only warns about an object that matches nothing, so the output of
# read_sdc is searched and any warning stops the stage.
proc read_mode_constraints {mode} {
    set ::env(SIGNOFF_MODE) $mode
    tee -variable messages "read_sdc constraints/$mode.sdc"
    set warnings [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $messages]
    if {[llength $warnings]} {
        error "constraints/$mode.sdc: [join $warnings {; }]"
    }
}

# Scan inputs SCD stay open until the chains are stitched, so open SCD pins
# are counted apart and every other unconstrained endpoint stops the stage.
proc check_constraints {mode} {
    tee -variable messages "check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks"
    if {[string trim $messages] ne ""} {
        error "check_setup in mode $mode:\n$messages"
    }

    set open_pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm SCD]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            dict set open_pins "[string map {\\ {}} [$inst getName]]/SCD" 1
        }
    }

    tee -quiet -variable endpoints "check_setup -verbose -unconstrained_endpoints"
    set open_scan 0
    set unconstrained {}
    foreach line [split $endpoints "\n"] {
        set pin_name [string trim $line]
        if {$pin_name eq "" || [string match "Warning:*" $pin_name]} {
            continue
        }
        if {[dict exists $open_pins $pin_name]} {
            incr open_scan
        } else {
            lappend unconstrained $pin_name
        }
    }
    if {[llength $unconstrained]} {
        error "check_setup in mode $mode: [llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 9]"
    }
    puts "check_setup in mode $mode: clean, $open_scan open scan inputs set apart"
}

# =============================================================================
# Supplies
# =============================================================================
proc check_supply_pins {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 9]"
    }
    puts "supply pins: all connected"
}
