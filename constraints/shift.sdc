
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name tdm_bclk -period 40.0 [get_ports tdm_bclk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# the tester holds scan_en and test_mode high for the whole shift, which selects the scan-data pins, opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# rst_n is held high during shift so that the bypassed synchronizers clear no chain.
set_case_analysis 1 [get_ports rst_n]

# drivers, loads and design rules
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk tdm_bclk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {tdm_data tdm_fsync ring_in scan_in[*]}]
set_load 0.5 [all_outputs]
set_max_fanout 8 [current_design]

# the tester forces inputs and strobes outputs at 40% of the 40 ns shift period, so each port gets 16 ns outside the chip.
# the functional budgets (110 ns on the TDM inputs, 40 ns on ring_out) do not fit this period and do not apply in shift.

# scan chains
set_input_delay -clock core_clk -max 16.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay -clock tdm_bclk -max 16.0 [get_ports {scan_in[6]}]
set_input_delay -clock tdm_bclk -min 0.0 [get_ports {scan_in[6]}]
set_input_delay -clock ring_clk -max 16.0 [get_ports {scan_in[7]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock core_clk -max 16.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay -clock tdm_bclk -max 16.0 [get_ports {scan_out[6]}]
set_output_delay -clock tdm_bclk -min 0.0 [get_ports {scan_out[6]}]
set_output_delay -clock ring_clk -max 16.0 [get_ports {scan_out[7]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {scan_out[7]}]

# TDM port
set_input_delay -clock tdm_bclk -max 16.0 [get_ports {tdm_data tdm_fsync}]
set_input_delay -clock tdm_bclk -min 0.0 [get_ports {tdm_data tdm_fsync}]

# ring port
set_input_delay -clock ring_clk -max 16.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 16.0 [get_ports {ring_out report_ready}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out report_ready}]

# clock crossings
# the functional crossings keep their bound of one core period, since the same wires carry them after capture.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks tdm_bclk] -to [get_clocks core_clk]
# ordered by synchronizers, not by the clocks.
set_false_path -hold -from [get_clocks tdm_bclk] -to [get_clocks core_clk]
# ring requests into the register file, bounded as in func.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ordered by the toggle synchronizer, not by the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# read data and levels into the ring node, bounded as in func.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# ordered by the toggle and level synchronizers, not by the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
