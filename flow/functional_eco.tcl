source flow/settings.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
read_scene_views
read_db $::env(RELEASE_DATABASE)
read_scene_constraints
set_wire_values
set_dont_use $dont_use_layout
set_routing_layers -signal $signal_layers -clock $clock_layers

set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports
source $::env(ECO_PATCH_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the released layout"
  }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_terms {net} {
  set terms [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  return [lsort [concat $terms [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# the net and its copies behind buffers
proc buffered_copies {net} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach iterm [net_loads [lindex $copies $i]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && $out ni $copies} {
          lappend copies $out
        }
      }
    }
  }
  return $copies
}

# A net has room for one more load under the library's fanout limit of 8, which binds the clock nets too.
# A copy or clock leaf with room is taken only within 60 um of the place: the nearest leaf with room for a new
# register in the final revision lay 500 um away, and its clock slew rose to 421 ps.
set max_fanout 8
set room_reach_um 60

# The copy of a signal whose loads lie nearest a place, among copies with room near it; the nearest of all if
# none has room.
proc nearest_copy {copies place} {
  global dbu
  set room_reach [expr {$::room_reach_um * $dbu}]
  set best NULL
  set best_distance 0
  foreach pass {room any} {
    foreach net $copies {
      set loads [net_loads $net]
      if {$pass eq "room" && [llength $loads] >= $::max_fanout} continue
      set points [lmap iterm $loads {inst_center [$iterm getInst]}]
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        lappend points [inst_center [$driver getInst]]
      }
      foreach point $points {
        set d [distance $point $place]
        if {$pass eq "room" && $d > $room_reach} continue
        if {$best eq "NULL" || $d < $best_distance} {
          set best $net
          set best_distance $d
        }
      }
    }
    if {$best ne "NULL"} {
      return $best
    }
  }
  error "no copy of a signal to connect"
}

# the layout as released
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_terms $net]
  }
}
global_route -start_incremental

# places of the new cells
# Each new cell starts at the middle of the released cells that it connects to, directly or through other
# new cells, so that it lands beside its loads and drivers.
set place {}
set links {}
foreach entry $eco_cells {
  lassign $entry name master pins
  foreach {pin word} $pins {
    switch [lindex $word 0] {
      old -
      source -
      clock {
        dict lappend links $name [inst_center [find_inst [lindex $word 1]]]
      }
      new {
        dict lappend links $name [list net [lindex $word 1]]
      }
    }
  }
}
foreach entry $eco_reconnect {
  lassign $entry endpoint pin word
  if {[lindex $word 0] eq "new"} {
    foreach other $eco_cells {
      foreach {other_pin other_word} [lindex $other 2] {
        if {$other_word eq $word && [[[[ord::get_db] findMaster [lindex $other 1]] findMTerm $other_pin] getIoType] eq "OUTPUT"} {
          dict lappend links [lindex $other 0] [inst_center [find_inst $endpoint]]
        }
      }
    }
  }
}
set net_cells {}
foreach entry $eco_cells {
  foreach {pin word} [lindex $entry 2] {
    if {[lindex $word 0] eq "new"} {
      dict lappend net_cells [lindex $word 1] [lindex $entry 0]
    }
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach entry $eco_cells {
    set name [lindex $entry 0]
    set points {}
    foreach link [dict get $links $name] {
      if {[lindex $link 0] eq "net"} {
        foreach other [dict get $net_cells [lindex $link 1]] {
          if {$other ne $name && [dict exists $place $other]} {
            lappend points [dict get $place $other]
          }
        }
      } else {
        lappend points $link
      }
    }
    if {[llength $points] > 0} {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      dict set place $name [list $x $y]
    }
  }
}

# new cells, with registers as scan flip-flops
set scan_twin [dict create {*}$scan_swap]
set new_nets {}
foreach entry $eco_cells {
  lassign $entry name master pins
  if {$name in $eco_registers && [dict exists $scan_twin $master]} {
    set master [dict get $scan_twin $master]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
  if {![dict exists $place $name]} {
    error "no place for $name"
  }
  lassign [dict get $place $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc signal_net {word place} {
  global new_nets block
  switch [lindex $word 0] {
    new {
      set name [lindex $word 1]
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block [db_name $name]]
      }
      return [dict get $new_nets $name]
    }
    old {
      set iterm [[find_inst [lindex $word 1]] findITerm [lindex $word 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[lindex $word 1]/[lindex $word 2] drives no net in the released layout"
      }
      return [nearest_copy [buffered_copies [$iterm getNet]] $place]
    }
    source {
      # a net whose loads the patch moves is taken at its driver, never at a buffered copy behind the move
      set iterm [[find_inst [lindex $word 1]] findITerm [lindex $word 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[lindex $word 1]/[lindex $word 2] drives no net in the released layout"
      }
      return [$iterm getNet]
    }
  }
  error "a patch net of the form $word is not taken here"
}

# A new register's clock: the nearest leaf of the tree that clocks a named register, with room for one more sink.
# A net that feeds clock gates is a trunk, not a leaf (final revision, first try: a new register on the net
# below the root buffer saw its clock 1.5 ns early and failed recovery by 0.23 ns).
proc clock_root {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc clock_leaf {like place {grow 0}} {
  global block dbu
  set root [clock_root [[[find_inst $like] findITerm CLK] getNet]]
  set leaves {}
  foreach net [buffered_copies $root] {
    foreach iterm [net_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getInst] isCore] && [$master isSequential] && ![string match *lgcp* [$master getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  if {!$grow} {
    return [nearest_copy $leaves $place]
  }

  # At the legal place a leaf must have room within reach of its buffer. Else a leaf buffer of the same kind
  # is added on the nearest net above the leaves that has room, since the leaves nearby are full and the
  # nearest one with room can lie hundreds of microns away.
  set reach [expr {$::room_reach_um * $dbu}]
  set best NULL
  set parent NULL
  set parent_distance 0
  foreach net $leaves {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set d [distance [inst_center [$driver getInst]] $place]
    if {[llength [net_loads $net]] < $::max_fanout && $d <= $reach && ($best eq "NULL" || $d < $best_distance)} {
      set best $net
      set best_distance $d
    }
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set above [$input getNet]
      if {[llength [net_loads $above]] < $::max_fanout && ($parent eq "NULL" || $d < $parent_distance)} {
        set parent $above
        set parent_distance $d
        set kind [[[$driver getInst] getMaster] getName]
      }
    }
  }
  if {$best ne "NULL"} {
    return $best
  }
  if {$parent eq "NULL"} {
    error "no clock net with room near [lindex $place 0] [lindex $place 1]"
  }
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_clock_leaf_*]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $kind] eco_clock_leaf_$index]
  $buffer setLocation [lindex $place 0] [lindex $place 1]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block eco_clock_net_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  puts "clock: eco_clock_leaf_$index ($kind) below [$parent getName]"
  return $leaf
}

foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [find_inst $name]
  set here [dict get $place $name]
  foreach {pin word} $pins {
    if {[lindex $word 0] eq "clock"} {
      set net [clock_leaf [lindex $word 1] $here]
    } else {
      set net [signal_net $word $here]
    }
    [$inst findITerm $pin] connect $net
  }
}

# changed endpoints move to their new cones; what then drives nothing is removed
set released_nets {}
foreach entry $eco_reconnect {
  lassign $entry endpoint pin word
  set iterm [[find_inst $endpoint] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [signal_net $word [inst_center [find_inst $endpoint]]]
  if {$old ne "NULL"} {
    lappend released_nets [$old getName]
  }
}
set removed_cells {}
while {[llength $released_nets] > 0} {
  set net [$block findNet [lindex $released_nets 0]]
  set released_nets [lrange $released_nets 1 end]
  if {$net eq "NULL"} continue
  if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} continue
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || ![[$inst getMaster] isCore]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    lappend released_nets {*}$inputs
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# scan
# Each new register joins the core_clk chain element nearest to it, between that element and the next one,
# and the chain description is written anew for the shift simulation. Synchronizer stages, whose output may
# feed nothing but the next stage, are passed over.
set chains {}
set chain_clock {}
set chain_order {}
set in [open [file join [file dirname $::env(RELEASE_DATABASE)] scan_chains.txt]]
foreach line [split [read $in] \n] {
  if {[llength $line] == 0} continue
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
    dict set chain_clock $chain [lindex $line 2]
    dict set chains $chain {}
    lappend chain_order $chain
  } else {
    dict lappend chains $chain $line
  }
}
close $in
foreach name $eco_registers {
  set inst [find_inst $name]
  if {[$inst findITerm SCD] eq "NULL"} {
    error "new register $name has no scan twin"
  }
  set clock_pad [clock_root [[$inst findITerm CLK] getNet]]
  set here [dict get $place $name]
  set best {}
  foreach chain $chain_order {
    if {[dict get $chain_clock $chain] ne "core_clk"} continue
    set elements [dict get $chains $chain]
    for {set i 0} {$i < [llength $elements] - 1} {incr i} {
      set element [lindex $elements $i]
      if {[llength $element] != 1 || [regexp {(^|[./])stage(_reg)?([$\[]|$)} [lindex $element 0]]} continue
      set candidate [find_inst [lindex $element 0]]
      if {[clock_root [[$candidate findITerm CLK] getNet]] ne $clock_pad} continue
      set d [distance [inst_center $candidate] $here]
      if {$best eq {} || $d < [lindex $best 0]} {
        set best [list $d $chain $i]
      }
    }
  }
  if {$best eq {}} {
    error "no core_clk chain element for $name"
  }
  lassign $best d chain i
  set elements [dict get $chains $chain]
  set previous [find_inst [lindex [lindex $elements $i] end]]
  set next [find_inst [lindex [lindex $elements [expr {$i + 1}]] 0]]
  [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
  set next_scd [$next findITerm SCD]
  $next_scd disconnect
  $next_scd connect [[$inst findITerm Q] getNet]
  dict set chains $chain [linsert $elements [expr {$i + 1}] [list $name]]
  set sce_net [[$previous findITerm SCE] getNet]
  [$inst findITerm SCE] connect [nearest_copy [buffered_copies [clock_root $sce_net]] $here]
  puts "scan: $name joins chain $chain after [lindex $elements $i]"
}
set description [open $eco_build/scan_chains.txt w]
foreach chain $chain_order {
  set elements [dict get $chains $chain]
  puts $description "chain $chain [dict get $chain_clock $chain] [llength [concat {*}$elements]]"
  foreach element $elements {
    puts $description [join $element " "]
  }
}
close $description

# new cells to legal sites beside their targets, every released cell held in place
proc legalize_new_cells {} {
  global block before
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
}

# nets whose pins differ from the release
proc touched_nets {} {
  global block connections
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_terms $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}

proc reroute_touched {} {
  global reports
  set touched [touched_nets]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/functional_eco_congestion.rpt
  return $touched
}

# Repair reaches only the touched nets: every other net and every released cell is held as it stands.
# Released cells are also made firm, because buffering for fanout shifted a released neighbour by a site.
# It returns the held objects and, apart, the cells made firm.
proc hold_untouched {} {
  global block before
  set touched [touched_nets]
  set held {}
  set firm {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend firm $inst
      }
    }
  }
  return [list $held $firm]
}

proc release_held {held_and_firm} {
  lassign $held_and_firm held firm
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach inst $firm {
    $inst setPlacementStatus PLACED
  }
}

# fill and routing, with antenna repair as in the release's repair rounds
proc fill_and_route {} {
  global reports
  set diode sg13g2_antennanp
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/functional_eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas]
  set round 1
  while {($violations > 0 || $antennas > 0) && $round < 4} {
    incr round
    puts "functional eco round $round: $violations router violations, $antennas antenna violations"
    remove_fillers
    if {$antennas > 0} {
      repair_antennas $diode -ratio_margin 10
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/functional_eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas]
  }
  return [list $violations $round]
}

proc worst_slack {} {
  set worst {}
  foreach handle [get_scenes] {
    foreach kind {max min} {
      set slack [sta::worst_slack_scene $handle $kind]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# design rules first, on estimated wires
# The test controls are freed for it as in the release's repair rounds, so that a new load on the scan_en
# tree is judged by its slew. Timing repair on estimated wires took released paths for failing ones, so it
# waits for the extracted layout.
legalize_new_cells

# Legalization can take a new register far from its target when no site is free nearby, so its clock leaf is
# chosen again at its legal place. Clock nets are not repaired, and a far leaf broke the clock slew limit.
foreach entry $eco_cells {
  lassign $entry name master pins
  foreach {pin word} $pins {
    if {[lindex $word 0] eq "clock"} {
      set iterm [[find_inst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [clock_leaf [lindex $word 1] [inst_center [find_inst $name]] 1]
    }
  }
}
set held [hold_untouched]
reroute_touched
estimate_parasitics -placement
report_scene_slacks $reports/functional_eco_placed_scenes.txt
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
free_case_analysis {scan_en test_mode}
repair_design -slew_margin 10
restore_case_analysis {scan_en test_mode}
release_held $held
legalize_new_cells
set touched [reroute_touched]
lassign [fill_and_route] violations round

# Timing repair on the extracted layout, on the touched nets. The extraction here is at nominal RC, about 11%
# under sign-off's maximum RC at the slow corner, so the repair keeps 0.4 ns of setup and a share of each load
# limit in hand, as the release's first repair round does (base run: a new path at +0.21 ns here read -0.20 ns
# in sign-off).
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $eco_build/functional_eco_first.spef
read_spef $eco_build/functional_eco_first.spef
report_scene_slacks $reports/functional_eco_first_scenes.txt
remove_fillers
global_route -start_incremental
set held [hold_untouched]
repair_design -slew_margin 15 -cap_margin 15
add_sram_hold_margin 0.07
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.03
remove_sram_hold_margin
release_held $held
legalize_new_cells
set touched [reroute_touched]
lassign [fill_and_route] violations round

write_db $eco_build/functional_eco.odb
write_def $eco_build/functional_eco.def

# what changed
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
  } else {
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    if {$location ne [$inst getLocation]} {
      lappend moved $name
    }
  }
}
set out [open $reports/functional_eco_summary.txt w]
puts $out "cells added: [llength $added]"
foreach name [lsort $added] {
  puts $out "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $out "cells removed: [llength $removed_cells]"
foreach name [lsort $removed_cells] {
  puts $out "  $name"
}
puts $out "cells resized: [llength $resized]"
foreach name [lsort $resized] {
  puts $out "  $name"
}
puts $out "cells moved: [llength $moved]"
foreach name [lsort $moved] {
  puts $out "  $name"
}
puts $out "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $out "  $name"
}
puts $out "router violations: $violations"
puts $out "routing rounds: $round"
puts $out "antenna violations: [check_antennas -report_file $reports/functional_eco_antennas.txt]"
close $out

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $eco_build/functional_eco.spef
read_spef $eco_build/functional_eco.spef
report_scene_slacks $reports/functional_eco_scenes.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/functional_eco_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/functional_eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/functional_eco_design_rules.txt

# the new registers' paths, their reset recovery among them
set new_registers [lmap name $eco_registers {db_name $name}]
report_checks -to [get_cells $new_registers] -path_delay max -format end > $reports/functional_eco_new_registers.txt
report_checks -from [get_cells $new_registers] -path_delay max -format end >> $reports/functional_eco_new_registers.txt
report_checks -to [get_pins [lmap name $new_registers {expr {"$name/RESET_B"}}]] -path_delay max \
  > $reports/functional_eco_recovery.txt
puts "functional eco: [llength $added] cells added, [llength $removed_cells] removed, [dict size $touched] nets routed again, $violations router violations"
