# =============================================================================
# config.tcl: flow settings of msap_chip by stage
# =============================================================================

set design        msap_chip
set platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads       [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# =============================================================================
# Views
# =============================================================================
set ring_bank_macro   RM_IHPSG13_1P_1024x32_c2_bm_bist
set delay_table_macro RM_IHPSG13_1P_2048x64_c2_bm_bist

set lef_files [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef \
    $kit/sg13g2_sram/lef/$ring_bank_macro.lef \
    $kit/sg13g2_sram/lef/$delay_table_macro.lef]

# The kit has no fast view of the SRAMs at -40 C, so their -55 C view stands in.
set corner_names {slow typ fast}
array set cell_corner  {slow slow_1p08V_125C       typ typ_1p20V_25C     fast fast_1p32V_m40C}
array set sram_corner  {slow slow_1p08V_125C       typ typ_1p20V_25C     fast fast_1p32V_m55C}
array set io_corner    {slow slow_1p08V_3p0V_125C  typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}

proc corner_libs {corner} {
    global platform kit ring_bank_macro delay_table_macro cell_corner sram_corner io_corner
    return [list \
        $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib \
        $kit/sg13g2_io/lib/sg13g2_io_$io_corner($corner).lib \
        $kit/sg13g2_sram/lib/${ring_bank_macro}_$sram_corner($corner).lib \
        $kit/sg13g2_sram/lib/${delay_table_macro}_$sram_corner($corner).lib]
}

# =============================================================================
# Synthesis
# =============================================================================
set black_boxes [list sg13g2_slgcp_1 $ring_bank_macro $delay_table_macro \
    sg13g2_IOPadIn sg13g2_IOPadOut16mA \
    sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss]
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set abc_driver     sg13g2_buf_4
set abc_load_pf    0.006
set abc_period_ps  11364
set tie_high       {sg13g2_tiehi L_HI}
set tie_low        {sg13g2_tielo L_LO}

# =============================================================================
# Floorplan
# =============================================================================
# Die about 3,360 um square: the core, a 60 um ring gap, 180 um pads, 70 um
# bond pads and a 70 um seal-ring offset on each side. The core is 2,600 um
# square, rounded up to whole sites and rows from a corner on the site grid.
set die_size       3360.0
set core_area      {380.16 381.78 2980.32 2982.42}
set pad_length     180.0
set bondpad_size   70.0
set sealring_size  70.0
set site           CoreSite
set io_fillers     {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set track_pitch_x  0.48
set track_pitch_y  0.42

# =============================================================================
# Power grid
# =============================================================================
set ring_width         10.0
set ring_spacing       5.0
set ring_core_offset   5.0
set strap_width        4.0
set strap_pitch        100.0
set strap_offset       40.0
set macro_strap_width  2.0
set macro_strap_pitch  30.0

# =============================================================================
# Placement
# =============================================================================
set place_density      0.60
set signal_layers      {Metal2 Metal5}
set clock_layers       {Metal2 Metal5}
