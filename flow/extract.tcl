# =============================================================================
# extract.tcl: SPEF of a routed database at slow and fast
# =============================================================================

source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set_thread_count $threads

# Extraction rewrites the router's patches, so it runs in a session of its
# own and the database is not written back.
read_db $::env(EXTRACT_DB)

# The kit's extraction rules are nominal. Capacitance is scaled 12% up at the
# slow corner and down at the fast one, as sign-off does for maximum and
# minimum RC.
array set capacitance_scale {slow 1.12 fast 0.88}
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
    write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
