source flow/settings.tcl

read_views
read_db $build/5_scan_stitch.odb
read_sdc $func_sdc
set_wire_values
set_dont_use $dont_use_layout
# the clock nets take the signal layers until the tree is built
set_routing_layers -signal $signal_layers -clock $signal_layers

# The reset bypasses stay single muxes, so that case analysis on test_mode keeps rst_n away from the reset pins.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *.u_bypass [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# design rules and setup repair on placement wires, then legal places
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# timing at the slow corner, ideal clocks
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area > $reports/placed_area.txt
report_wns > $reports/placed_timing.txt
report_tns >> $reports/placed_timing.txt
report_worst_slack -min >> $reports/placed_timing.txt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/placed_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/placed_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/placed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_design_rules.txt

write_db $build/6_detail_place.odb
write_def $build/placed.def

# congestion estimate from a global route that may overflow
global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt -verbose
