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

# every flip-flop becomes its scan twin, with its scan enable on scan_en and its scan data open until stitching
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_swap $master]} {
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
  } elseif {[$inst isCore] && [[$inst getMaster] isSequential] && ![string match sg13g2_sdf* $master] && ![string match sg13g2_slgcp* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "flip-flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan swap: $swapped flip-flops"

write_db $build/2_scan_swap.odb
