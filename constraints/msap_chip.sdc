# =============================================================================
# msap_chip.sdc: clock margins, board pads and reset of both modes
# =============================================================================

# =============================================================================
# Clock margins
# =============================================================================
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Board drive and load
# =============================================================================
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# =============================================================================
# Design rules
# =============================================================================
# The kit's cells are characterized for a fanout of eight. Without the bound,
# repair leaves the scan enable and reset nets of about 8,200 pins unbuffered.
set_max_fanout 8 [current_design]

# =============================================================================
# Board input bus, system-synchronous on CLK_BRD at the pin
# =============================================================================
set bus_inputs [get_ports {in_data[*] in_valid in_sop}]
set_input_delay -clock CLK_BRD -max 10.5 $bus_inputs
set_input_delay -clock CLK_BRD -min 2.0  $bus_inputs

set_input_delay -clock CLK_BRD -max 12.5 [get_ports out_ready]
set_input_delay -clock CLK_BRD -min 2.0  [get_ports out_ready]

# =============================================================================
# Board output bus, system-synchronous on CLK_BRD at the pin
# =============================================================================
set bus_outputs [get_ports {out_data[*] out_valid out_irq out_overrun}]
set_output_delay -clock CLK_BRD -max 10.7 $bus_outputs
set_output_delay -clock CLK_BRD -min 0.0  $bus_outputs

# =============================================================================
# Reset
# =============================================================================
# rst_n is asynchronous and synchronized in each clock domain. Its bound of
# 10 ns keeps the reset net within one CLK cycle of every reset pin it reaches,
# and its hold check is removed because the pin has no clock to hold against.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
