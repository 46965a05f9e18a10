source flow/settings.tcl

read_views
read_db $build/3_power_grid.odb
read_sdc $func_sdc
set_wire_values
set_dont_use $dont_use_layout
set_routing_layers -signal $signal_layers -clock $clock_layers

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

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

write_db $build/4_global_place.odb
