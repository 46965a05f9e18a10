set kit $::env(KIT)
set platform $::env(PLATFORM)
set database $::env(CLOCK_REPORT_DB)
set corner $::env(CLOCK_REPORT_CORNER)
set report $::env(CLOCK_REPORT_OUT)

# limits of the specification, in ns
set insertion_limit 3.5
set skew_limit 0.6
set sram_skew_limit 0.25
foreach {name variable} {CLOCK_INSERTION_MAX insertion_limit CLOCK_SKEW_MAX skew_limit SRAM_SKEW_MAX sram_skew_limit} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# one corner a session, so that every arrival is that corner's
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_lib io_lib sram_suffix
read_lef $::env(TECH_LEF)
foreach lef [list $::env(CELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) {*}$::env(SRAM_LEFS)] {
  read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit/sg13g2_io/lib/$io_lib.lib
foreach lef $::env(SRAM_LEFS) {
  read_liberty $kit/sg13g2_sram/lib/[file rootname [file tail $lef]]_$sram_suffix.lib
}
read_db $database

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  set wires "parasitics from $::env(CLOCK_REPORT_SPEF)"
} elseif {[design_is_routed]} {
  set spef [file rootname $report].spef
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  # A pad's port net joins the bond pad to the pad cell by abutment and has no wire. The extractor still puts
  # about 1.5 pF of pin shapes on it, which the pad cell's Liberty pin capacitance already covers, so only
  # nets with wires are written and the port nets keep their pin loads.
  set wired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend wired [$net getName]
    }
  }
  write_spef -nets $wired $spef
  read_spef $spef
  set wires "extracted routed wires"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set wires "wires estimated from global routes"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

set out [open $report w]
set failures 0
proc fail {message} {
  global out failures
  puts $out "FAIL $message"
  puts "FAIL $message"
  incr failures
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

puts $out "corner $corner, $wires, late arrivals of the rising edge"
puts $out [format "limits: insertion %.2f ns, skew %.2f ns, SRAM to read register %.2f ns" \
  $insertion_limit $skew_limit $sram_skew_limit]
puts $out ""

# insertion and skew over every register and macro clock pin of each clock
set block [ord::get_db_block]
foreach clock_name {core_clk tdm_bclk ring_clk} {
  set clock [get_clocks $clock_name]
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    fail "$clock_name: no register clock pins found"
    continue
  }
  set latest ""
  set earliest ""
  set unmeasured 0
  foreach pin $pins {
    set value [arrival $pin]
    if {$value eq ""} {
      incr unmeasured
      continue
    }
    if {$latest eq "" || $value > [lindex $latest 0]} {
      set latest [list $value [get_full_name $pin]]
    }
    if {$earliest eq "" || $value < [lindex $earliest 0]} {
      set earliest [list $value [get_full_name $pin]]
    }
  }
  if {$unmeasured > 0 || $latest eq ""} {
    fail "$clock_name: $unmeasured of [llength $pins] clock pins have no arrival"
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  # the pad's share of the insertion
  set pad_arrival ""
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock_name]]] {
    set instance [get_cells -of_objects $pin]
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      set pad_arrival [arrival $output]
    }
  }
  puts $out [format "%-9s %6d pins  insertion %6.3f ns  earliest %6.3f ns  skew %6.3f ns" \
    $clock_name [llength $pins] [lindex $latest 0] [lindex $earliest 0] $skew]
  if {$pad_arrival ne ""} {
    puts $out [format "          through the pad %6.3f ns, the tree %6.3f ns" $pad_arrival [expr {[lindex $latest 0] - $pad_arrival}]]
  }
  puts $out "          latest   [lindex $latest 1]"
  puts $out "          earliest [lindex $earliest 1]"
  if {[lindex $latest 0] > $insertion_limit} {
    fail [format "%s: insertion %.3f ns over %.2f ns at %s" $clock_name [lindex $latest 0] $insertion_limit [lindex $latest 1]]
  }
  if {$skew > $skew_limit} {
    fail [format "%s: skew %.3f ns over %.2f ns" $clock_name $skew $skew_limit]
  }
}
puts $out ""

# each SRAM port against the registers that take its read data
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [get_full_name [get_cells [$inst getName]]]
  foreach port {A B} {
    set outputs {}
    foreach pin [get_pins -quiet $name/${port}_DOUT*] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend outputs $pin
      }
    }
    # a write-only port reads nothing
    if {[llength $outputs] == 0} continue
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    set macro_arrival [expr {$clock_pin eq "" ? "" : [arrival $clock_pin]}]
    if {$macro_arrival eq ""} {
      fail "$name/${port}_CLK: no clock arrival"
      continue
    }
    set registers [get_fanout -from $outputs -endpoints_only -flat]
    set worst ""
    foreach pin $registers {
      set instance [get_cells -of_objects $pin]
      # antenna diodes load the read nets and have no output
      if {[llength [get_pins -quiet -of_objects $instance -filter "direction == output"]] == 0} continue
      set register_clock [get_pins -quiet [get_full_name $instance]/CLK]
      set value [expr {$register_clock eq "" ? "" : [arrival $register_clock]}]
      if {$value eq ""} {
        fail "[get_full_name $pin]: read register without a clock arrival"
        continue
      }
      set difference [expr {$value - $macro_arrival}]
      if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference [get_full_name $instance]]
      }
    }
    if {$worst eq ""} {
      fail "$name port $port: no read registers found"
      continue
    }
    puts $out [format "%-72s %s  %3d registers  worst %+6.3f ns  %s" $name $port [llength $registers] \
      [lindex $worst 0] [lindex $worst 1]]
    if {abs([lindex $worst 0]) > $sram_skew_limit} {
      fail [format "%s port %s: read register %s clocked %+.3f ns from the macro, over %.2f ns" \
        $name $port [lindex $worst 1] [lindex $worst 0] $sram_skew_limit]
    }
  }
}
if {$macros == 0} {
  fail "no SRAM macros found"
}

puts $out ""
puts $out "failures: $failures"
close $out
puts "clock report $corner: $failures failures, see $report"
if {$failures > 0} {
  exit 1
}
