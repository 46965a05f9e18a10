if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
create_clock -name core_clk -period 6.5104 [get_ports core_clk]
create_clock -name tdm_bclk -period 244.14 [get_ports tdm_bclk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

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
# scan_en and test_mode are tied low on the board in operation, which closes the scan muxes and keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers, loads and design rules
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk tdm_bclk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n tdm_data tdm_fsync ring_in scan_in[*]}]
set_load 0.5 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets count from the clock at the pin, as the specification's limits state, so they take no reference pin

# TDM port
set_input_delay -clock tdm_bclk -max 110.0 [get_ports {tdm_data tdm_fsync}]
set_input_delay -clock tdm_bclk -min 0.0 [get_ports {tdm_data tdm_fsync}]

# ring port
set_input_delay -clock ring_clk -max 45.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 40.0 [get_ports {ring_out report_ready}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out report_ready}]

# reset
# rst_n is asynchronous; the bound of one core period has its assertion reach every reset pin within a core cycle.
set_max_delay 6.5 -ignore_clock_latency -from [get_ports rst_n]
# the reset release is retimed by the synchronizers, so no hold relation exists at the pin.
set_false_path -hold -from [get_ports rst_n]

# scan ports
# scan_in is static in operation and only reaches scan-data pins, which scan_en held low deselects; the bound is one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# no hold relation for a static input.
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out is only strobed by the tester in shift mode; in operation it is bounded by one shift period.
set_max_delay 40.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# no hold relation for an output that nothing samples in operation.
set_false_path -hold -to [get_ports {scan_out[*]}]

# clock crossings
# TDM frames and the Gray sync-error count cross as held data behind synchronizers; the bound of one core period keeps every bit settled before the synchronized toggle can select it, with tdm_bclk at its rated 4.096 MHz.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks tdm_bclk] -to [get_clocks core_clk]
# the synchronizers, not the clock relation, order these transfers, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks tdm_bclk] -to [get_clocks core_clk]

# ring requests cross to the register file as held data behind a toggle synchronizer; the bound is one core period for the same reason.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ordered by the toggle synchronizer, not by the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# read data, the core-ready level and the unread flag cross to the ring node as held data or through bit synchronizers; the bound is one core period, as for the crossings into the core, with ring_clk at its rated 10 MHz.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# ordered by the toggle and level synchronizers, not by the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
