# =============================================================================
# shift.sdc: scan shift mode, both clocks at 20 MHz in phase
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================
create_clock -name CLK     -period 50.0 [get_ports clk]
create_clock -name CLK_BRD -period 50.0 [get_ports clk_brd]

# =============================================================================
# Mode
# =============================================================================
# Shift holds both test pins high, so the chains run from in_data to out_data
# and the reset synchronizers are bypassed from the rst_n pad.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/msap_chip.sdc
