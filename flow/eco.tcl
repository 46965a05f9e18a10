source flow/settings.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
read_scene_views
# A later round starts from the result of the round before, with sign-off's parasitics of it, and writes its
# database, DEF, SPEF and reports under names of its own.
set source $build/9_detail_route.odb
set database $build/10_eco.odb
set stage eco
if {[info exists ::env(ECO_FROM)]} {
  set source $::env(ECO_FROM)
  set database $::env(ECO_TO)
  set stage $::env(ECO_NAME)
}
read_db $source
read_scene_constraints
set_wire_values
set_dont_use $dont_use_layout
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# parasitics of the routed design
# Sign-off's SPEF of the slow and the fast corner is taken where given. Otherwise the wires are extracted here
# at nominal RC, about 11% under sign-off's maximum RC at the slow corner, so repairs keep a share of each
# load limit and 0.4 ns of setup in hand.
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner func_slow $::env(ECO_SPEF_SLOW)
  read_spef -corner shift_slow $::env(ECO_SPEF_SLOW)
  read_spef -corner func_fast $::env(ECO_SPEF_FAST)
  read_spef -corner shift_fast $::env(ECO_SPEF_FAST)
  set setup_margin 0.0
  set load_margin 0
} else {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $build/${stage}_start.spef
  read_spef $build/${stage}_start.spef
  set setup_margin 0.4
  set load_margin 15
}
report_scene_slacks $reports/${stage}_before_scenes.txt

# the cells as routed, to tell afterwards what the repair touched
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_terms {net} {
  set terms [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  return [lsort [concat $terms [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_terms $net]
  }
}

# repairs
global_route -start_incremental
set hold_margin 0.03
add_sram_hold_margin 0.07
repair_design -cap_margin $load_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
remove_sram_hold_margin

# Sign-off judges the slew of every net, also of the scan_en and test_mode trees, which case analysis holds
# constant in both modes, so that timing propagates no slew along them and the repairs above leave them as
# they are (run signoff-2818: 2.73 ns on the scan_en tree against 2.51). The design rules are repaired once
# more with the two ports free in both modes, with a tenth of each slew limit in hand for the extraction of
# the new wires, and the case analysis is then set again as each mode's constraints give it (flow/scenes.tcl
# reads it from the SDC files).
free_case_analysis {scan_en test_mode}
repair_design -slew_margin 10 -cap_margin $load_margin
restore_case_analysis {scan_en test_mode}

# Only new and resized cells may move: every other cell is locked while the rows are legalized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}

# The wires of every net whose pins changed or moved are destroyed and routed again.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_terms $net]} {
    dict set touched $name $net
  }
}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    incr kept
  }
  if {[dict exists $changed $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set removed [expr {[dict size $before] - $kept}]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$stage: [dict size $changed] new or resized cells, $removed removed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# fill and routing
# Nets routed again can break antenna rules, and a diode needs a free site, so each round that leaves
# antennas or router markers takes the fill out, repairs, fills and routes again.
set diode sg13g2_antennanp
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas]
set round 1
while {($violations > 0 || $antennas > 0) && $round < 4} {
  incr round
  puts "$stage round $round: $violations router violations, $antennas antenna violations"
  remove_fillers
  if {$antennas > 0} {
    repair_antennas $diode -ratio_margin 10
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas]
}

write_db $database
write_def $build/$stage.def

set out [open $reports/${stage}_summary.txt w]
puts $out "cells new or resized: [dict size $changed]"
puts $out "cells removed: $removed"
puts $out "nets routed again: [dict size $touched]"
puts $out "router violations: $violations"
puts $out "routing rounds: $round"
puts $out "antenna violations: [check_antennas -report_file $reports/${stage}_antennas.txt]"
close $out

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef
report_scene_slacks $reports/${stage}_scenes.txt
report_design_area > $reports/${stage}_area.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/${stage}_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_design_rules.txt
puts "$stage: $violations router violations"
