source flow/settings.tcl
source flow/macros.tcl

read_views
read_db $build/3_power_grid.odb
read_sdc $func_sdc
set_wire_values
set_dont_use $dont_use_layout
# the clock nets take the signal layers until the tree is built
set_routing_layers -signal $signal_layers -clock $signal_layers

# clock gates at the clock root: the south centre of band A, just above the core_clk pad
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_floor [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
    set band_floor [expr {max($band_floor, [[$inst getBBox] yMax])}]
  }
}
set root_x 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set root_x [expr {([[[$iterm getInst] getBBox] xMin] + [[[$iterm getInst] getBBox] xMax]) / 2}]
  }
}
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set gate_y [expr {[$core yMin] + int(ceil(($band_floor - [$core yMin] + $macro_halo_y * $dbu) / double($row_height))) * $row_height}]
set gate_x [expr {($root_x / $site_width) * $site_width}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    $inst setOrient [expr {(($gate_y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    $inst setLocation $gate_x $gate_y
    $inst setPlacementStatus FIRM
    incr gate_x [expr {40 * $site_width}]
  }
}

# placement regions
# Macros block Metal1 to Metal4 and Metal5 runs only east and west, so a wire between two bands has to go round
# the ends of the macro rows. The placer does not see that detour and spread the lanes across rows, so every
# large unit is held by a region to the band of its macros.

# extent of each macro row
set macro_box {}
foreach row $macro_rows {
  set number [lindex $row 0]
  set box {}
  foreach entry [lrange $row 3 end] {
    lassign $entry store index
    set bbox [[lindex [find_store_macros $block $store] $index] getBBox]
    if {$box eq {}} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
      [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
  }
  dict set macro_box $number $box
}

# part of the east column beside a row, reaching halfway into a back-to-back gap
proc east_box {number from to} {
  global macro_box core macro_halo_y dbu
  lassign [dict get $macro_box $number] x0 y0 x1 y1
  set bottom $y0
  set top $y1
  dict for {other box} $macro_box {
    lassign $box ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 && $y0 - $oy1 < 2 * $macro_halo_y * $dbu} {
      set bottom [expr {($oy1 + $y0) / 2}]
    }
    if {$oy0 >= $y1 && $oy0 - $y1 < 2 * $macro_halo_y * $dbu} {
      set top [expr {($oy0 + $y1) / 2}]
    }
  }
  set west [expr {$x1 + round($from * $dbu)}]
  set east [expr {$to eq "" ? [$core xMax] : min([$core xMax], $x1 + round($to * $dbu))}]
  return [list $west $bottom $east $top]
}

# regions and their cells
set regions {}
foreach {name region_spec} $place_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set band [dict get $region_spec band]
  if {$band ne ""} {
    # macro_rows runs from south to north
    set rows {}
    foreach row $macro_rows {
      if {[lindex $row 2] eq $band} {
        lappend rows [lindex $row 0]
      }
    }
    lassign $rows below above
    odb::dbBox_create $region [$core xMin] [lindex [dict get $macro_box $below] 3] [$core xMax] [lindex [dict get $macro_box $above] 1]
  }
  foreach part [dict get $region_spec east] {
    odb::dbBox_create $region {*}[east_box {*}$part]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    foreach prefix [dict get $region_spec cells] {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        break
      }
    }
  }
  if {[llength [$group getInsts]] == 0} {
    error "region $name matches no cell"
  }
  puts "region $name: [llength [$group getInsts]] cells"
  lappend regions $region
}

# Buffers added during placement would join no region and be placed outside, away from their nets, so the
# placer leaves the netlist alone and detailed placement repairs it once the regions are gone.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $place_density \
  {*}[layout_options global_placement]

# The regions end here, since repair buffers and the clock tree would be kept out of them.
foreach region $regions {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

write_db $build/4_global_place.odb
