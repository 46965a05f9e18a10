source flow/settings.tcl
source flow/macros.tcl

read_views
read_verilog $::env(NETLIST)
link_design arnprior
read_sdc $func_sdc
set_wire_values

# die and core
set io_offset [expr {$sealring_offset + $bondpad_size}]
# the core starts on the site and row grids, which count from the die origin
set ring_edge [expr {$io_offset + $io_length + $io_ring_gap + 2 * $core_ring_width + $core_ring_spacing + $core_ring_offset}]
set core_west [expr {ceil($ring_edge / $site_width - 1e-6) * $site_width}]
set core_south [expr {ceil($core_west / $row_pitch) * $row_pitch}]
set core_width [expr {floor(($die_size - 2 * $core_west) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_size - $core_west - $core_south) / $row_pitch + 1e-6) * $row_pitch}]
set core_east [expr {$core_west + $core_width}]
set core_north [expr {$core_south + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_west $core_south $core_east $core_north]
source $platform/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

set supply_masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}
set side_letters {north n east e south s west w}

# a signal pad is the pad cell on the port's net, a supply pad the one of its kind whose name holds the side
proc find_pad {block name side} {
  global supply_masters side_letters
  if {[dict exists $supply_masters $name]} {
    set master [dict get $supply_masters $name]
    set letter [dict get $side_letters $side]
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set lower [string tolower [$inst getName]]
      if {[string first $side $lower] >= 0 || [regexp "_${letter}(_|\$)" $lower]} {
        lappend found $inst
      }
    }
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    set found {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        lappend found [$iterm getInst]
      }
    }
  }
  if {[llength $found] != 1} {
    error "pad $name on the $side side: [llength $found] candidates"
  }
  return [lindex $found 0]
}

set placed_pads {}
foreach {side names} $pad_sides {
  set insts {}
  foreach name $names {
    lappend insts [[find_pad $block $name $side] getName]
  }
  place_pads -row IO_[string toupper $side] $insts
  lappend placed_pads {*}$insts
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [$inst getName] ni $placed_pads} {
    error "pad [$inst getName] has no place in the pad table"
  }
}

place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $placed_pads
remove_io_rows

# supplies of pads, macros and cells
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# macro rows
set row_macros {}
set row_height {}
set placed_macros {}
foreach row $macro_rows {
  set number [lindex $row 0]
  set insts {}
  set height 0.0
  foreach entry [lrange $row 3 end] {
    lassign $entry store index
    set candidates [find_store_macros $block $store]
    if {$index >= [llength $candidates]} {
      error "row $number: $store $index not found ([llength $candidates] macros of that store)"
    }
    set inst [lindex $candidates $index]
    if {[$inst getName] in $placed_macros} {
      error "row $number: [$inst getName] has a place already"
    }
    lappend insts $inst
    lappend placed_macros [$inst getName]
    set height [expr {max($height, [[$inst getMaster] getHeight] / double($dbu))}]
  }
  dict set row_macros $number $insts
  dict set row_height $number $height
}

set total_rows 0.0
dict for {number height} $row_height {
  set total_rows [expr {$total_rows + $height}]
}
set gaps [expr {3 * $back_to_back_gap}]
set free [expr {$core_height - $total_rows - $gaps}]
set weight_sum [tcl::mathop::+ {*}[dict values $band_weights]]

set y $core_south
set row_y {}
foreach {kind name} $row_stack {
  switch $kind {
    row {
      set snapped [expr {$core_south + floor(($y - $core_south) / $row_pitch + 1e-6) * $row_pitch}]
      dict set row_y $name $snapped
      set y [expr {$snapped + [dict get $row_height $name]}]
    }
    band {
      set y [expr {$y + $free * [dict get $band_weights $name] / $weight_sum}]
    }
    gap {
      set y [expr {$y + $back_to_back_gap}]
    }
  }
}
# the top row is flush with the core edge
dict set row_y 8 [expr {$core_south + floor(($core_north - [dict get $row_height 8] - $core_south) / $row_pitch) * $row_pitch}]

foreach row $macro_rows {
  lassign $row number orientation band
  set x $core_west
  set y [dict get $row_y $number]
  foreach inst [dict get $row_macros $number] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [expr {ceil(($x + $width + $macro_gap_x) / $site_width) * $site_width}]
  }
  puts [format "macro row %d %s toward %s at y %.2f: %s" $number $orientation $band $y \
    [join [lmap inst [dict get $row_macros $number] {$inst getName}] " "]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed_macros} {
    error "macro [$inst getName] has no place in the row table"
  }
}

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

report_design_area
write_db $build/1_floorplan.odb
