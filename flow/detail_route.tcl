source flow/settings.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
read_scene_views
read_db $build/8_global_route.odb
read_scene_constraints
set_wire_values
set_dont_use $dont_use_layout
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build/reports
file mkdir $reports

# filler cells
# IHP's decap cells break rule M1.b next to some cells, so the rows get plain fill only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# the router's patches are lost to extraction, so the database and the DEF are written first
write_db $build/9_detail_route.odb
write_def $build/routed.def

set out [open $reports/route_summary.txt w]
puts $out "router violations: $violations"
puts $out "antenna violations: [check_antennas -report_file $reports/route_antennas_detailed.txt]"
close $out

# timing on extracted wires
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/routed.spef
read_spef $build/routed.spef
report_scene_slacks $reports/routed_scenes.txt
report_design_area > $reports/routed_area.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/routed_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/routed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed_design_rules.txt
puts "detailed route: $violations router violations"
