source flow/settings.tcl
source flow/scenes.tcl

set ::clock_tree_built 0
read_scene_views
read_db $build/6_detail_place.odb
read_scene_constraints
set_wire_values
set_dont_use $dont_use_layout
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# root clock gates
# They were fixed beside the core_clk pad before placement. The tree is built below them and must not move them.
set root_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "clock gate [$inst getName] is not fixed at the clock root"
    }
    dict set root_gates [$inst getName] [$inst getLocation]
  }
}
if {[dict size $root_gates] != 5} {
  error "expected five root clock gates, found [dict size $root_gates]"
}

# clock tree
# IHP's Liberty limits fanout to 8, clock nets included, so no cluster may hold more.
clock_tree_synthesis -sink_clustering_size 8 -root_buf $clock_tree_root_buffer -buf_list $clock_tree_buffers \
  -distance_between_buffers $clock_tree_buffer_distance {*}[layout_options clock_tree_synthesis]

dict for {name location} $root_gates {
  if {[[$block findInst $name] getLocation] ne $location} {
    error "clock gate $name moved during the tree build"
  }
}

# Leaf nets that the tree builder left without a buffer (a clock of ten registers or fewer) get one, since
# sign-off asks for a built tree on every clock.
set leaf_nets {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -of_objects $pin]
  if {$net ne ""} {
    dict set leaf_nets [get_full_name $net] 1
  }
}
set bare 0
foreach name [dict keys $leaf_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock net $name not found in the database"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver ne "" && [regexp {^sg13g2_(buf|inv)_} [$driver getName]]} continue
  incr bare
  insert_buffer -buffer_cell sg13g2_buf_8 -net $name -buffer_name clock_leaf_buf -net_name clock_leaf_net
  puts "clock leaf $name driven by [expr {$driver eq "" ? "a port" : [$driver getName]}]: buffered"
}
puts "clock leaf nets buffered after the tree: $bare"

# propagated clocks and port budgets follow the tree from here on
set ::clock_tree_built 1
read_scene_constraints

# hold margins: 0.1 ns into the SRAMs, whose hold time is long, and 0.03 ns elsewhere
set hold_margin 0.03
add_sram_hold_margin 0.07

# repair on placement wires
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
remove_sram_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_scene_slacks $reports/cts_scenes.txt
report_cts -out_file $reports/cts_tree.txt
report_clock_latency > $reports/cts_clock.txt
report_clock_skew >> $reports/cts_clock.txt
report_clock_skew -hold >> $reports/cts_clock.txt
report_design_area > $reports/cts_area.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_design_rules.txt

write_db $build/7_cts.odb
