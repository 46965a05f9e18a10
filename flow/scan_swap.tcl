source flow/settings.tcl

read_views
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# the core side of the scan_en pad
set scan_enable NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isPad]} {
    set scan_enable [[$inst findITerm p2c] getNet]
  }
}
if {$scan_enable eq "NULL"} {
  error "scan_en pad has no core-side net"
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$inst isCore] && [$master isSequential] && ![string match sg13g2_slgcp* [$master getName]]}]
}

# shift links: a flip-flop whose D net is driven by the Q of another flip-flop on the same clock net and has no
# other load
set link_from {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "NULL" || $loads != 1 || [[$driver getMTerm] getName] ne "Q"} continue
  set from [$driver getInst]
  if {![is_flop $from] || [[$from findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} continue
  dict set link_from [$inst getName] [$from getName]
}

# Segment inners are the delay-line flip-flops, found by name and held to the links: each one must be linked
# from a flip-flop of its own delay stage (the store register or the line bit before it).
set inner {}
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_flop $inst] || ![string match $scan_segment_cells $name]} continue
  set stage [string range $name 0 [string first .g_flops. $name]]
  if {![dict exists $link_from $name]} {
    lappend faults "$name has no shift link"
  } elseif {[string first $stage [dict get $link_from $name]] != 0} {
    lappend faults "$name is linked from [dict get $link_from $name], outside its delay stage"
  } else {
    dict set inner $name 1
  }
}
if {[llength $faults]} {
  error "delay lines and shift links disagree: [join [lrange $faults 0 9] {; }]"
}
if {[dict size $inner] == 0} {
  error "no flip-flop matches $scan_segment_cells"
}
set heads 0
foreach name [dict keys $inner] {
  if {![dict exists $inner [dict get $link_from $name]]} {
    incr heads
  }
}
puts "scan segments: $heads, with [dict size $inner] inner flip-flops kept plain;\
  [expr {[dict size $link_from] - [dict size $inner]}] shift links elsewhere stay on scan flip-flops"

# every other flip-flop becomes its scan twin, with its scan enable on scan_en and its scan data open until
# stitching
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $inner [$inst getName]]} {
    continue
  } elseif {[dict exists $scan_swap $master]} {
    set twin [$db findMaster [dict get $scan_swap $master]]
    if {$twin eq "NULL"} {
      error "no master [dict get $scan_swap $master]"
    }
    # the twin has two more pins, so the instance is made anew under its own name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {[is_flop $inst] && ![string match sg13g2_sdf* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "flip-flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan swap: $swapped flip-flops"

write_db $build/2_scan_swap.odb
