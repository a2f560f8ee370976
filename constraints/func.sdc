# =============================================================================
# func.sdc: functional mode, CLK at 88 MHz and CLK_BRD at 44 MHz
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================
# CLK is set to exactly half of CLK_BRD, so that the timer finds the edges
# that the board aligns. The 88 MHz figure, rounded to 11.364 ns, would leave
# a crossing of 1 ps between them.
create_clock -name CLK     -period 11.3635 [get_ports clk]
create_clock -name CLK_BRD -period 22.727  [get_ports clk_brd]

# =============================================================================
# Mode
# =============================================================================
# Normal operation holds the test pins low, so scan muxes, clock-gate test
# enables and the reset bypass are timed in their functional state.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/msap_chip.sdc
