source flow/settings.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
read_scene_views
read_db $build/7_cts.odb
read_scene_constraints
set_wire_values
set_dont_use $dont_use_layout
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build/reports
file mkdir $reports

# No capacity is kept back from the global router. The strip west of the macro rows carries most traffic
# between the south and north bands, and any share held back there (even 0.1 on Metal2 and Metal3)
# overflows it by a thousand gcell edges.
set_global_routing_layer_adjustment Metal2-Metal5 0

# The router writes a congestion report only where it overflows, so no old report may stand.
file delete -force $reports/route_congestion_first.rpt $reports/route_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/route_congestion_first.rpt -verbose

# repair on global routes
set hold_margin 0.03
add_sram_hold_margin 0.07
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
remove_sram_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

# antennas
set diode sg13g2_antennanp
repair_antennas $diode -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports/route_antennas.txt

# reports
estimate_parasitics -global_routing
report_scene_slacks $reports/route_scenes.txt
report_design_area > $reports/route_area.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/route_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_design_rules.txt

write_db $build/8_global_route.odb

# No overflow may go on to detailed routing. Edges of no capacity lie on a macro's edge, where a net
# reaches the macro's pins over its own obstruction, and are left to the detailed router.
set overflow 0
set pin_access 0
if {[file exists $reports/route_congestion.rpt]} {
  set file [open $reports/route_congestion.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      if {$capacity == 0} {
        incr pin_access
      } else {
        incr overflow
      }
    }
  }
  close $file
}
puts "global route overflow: $overflow gcell edges, $pin_access more at macro pins"
if {$overflow > 0} {
  error "global route overflows on $overflow gcell edges, see $reports/route_congestion.rpt"
}
