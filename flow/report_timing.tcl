# =============================================================================
# report_timing.tcl: placed setup timing of one mode at the slow corner
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set mode  $::env(MODE)
set_thread_count $threads

read_db $build/place.odb
read_libraries slow
read_mode_constraints $mode
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
check_constraints $mode

estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================
file mkdir $build/reports
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 > $build/reports/timing_setup_$mode.txt

tee -variable worst "report_worst_slack -max -digits 3"
tee -variable total "report_tns -max -digits 3"
set summary [open $build/reports/timing_summary_$mode.txt w]
puts $summary "mode $mode, corner slow_1p08V_125C, placement parasitics"
puts $summary [string trim $worst]
puts $summary [string trim $total]
close $summary
