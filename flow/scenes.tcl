set fast_libs $::env(FAST_LIBS)
set shift_sdc constraints/shift.sdc

# Both modes at the slow and the fast corner. Every library is read once and
# each scene picks its own, so setup and hold repair see all four at once.
proc read_scene_views {} {
  global tech_lef lefs slow_libs fast_libs
  read_lef $tech_lef
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
  }
}

# the modes and the constraints of each, in the order in which they are read
proc mode_constraints {} {
  global func_sdc shift_sdc
  return [list func $func_sdc shift $shift_sdc]
}

# runs a script in the caller's frame once in each mode, and leaves func current
proc in_each_mode {script} {
  foreach {mode sdc} [mode_constraints] {
    set_mode $mode
    uplevel 1 $script
  }
  set_mode func
}

proc read_scene_constraints {} {
  global slow_libs fast_libs
  foreach {mode sdc} [mode_constraints] {
    read_sdc -mode $mode $sdc
  }
  if {[llength [get_scenes]] < 4} {
    define_scene func_slow -mode func -liberty $slow_libs
    define_scene func_fast -mode func -liberty $fast_libs
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
  }
  set_mode func
}

# slack summary of every scene, one line each
proc report_scene_slacks {file} {
  set out [open $file w]
  foreach handle [get_scenes] {
    set setup [sta::format_time [sta::worst_slack_scene $handle max] 3]
    set hold [sta::format_time [sta::worst_slack_scene $handle min] 3]
    set tns [sta::format_time [sta::total_negative_slack_scene_cmd $handle max] 3]
    puts $out [format "%-11s setup %8s  tns %9s  hold %8s" [get_name $handle] $setup $tns $hold]
  }
  close $out
}

# Hold repair keeps more in hand at the SRAMs than elsewhere. The difference goes on their clock pins as hold
# uncertainty in both modes, and is removed again once the repair is done.
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [get_pins $pins]
}

proc add_sram_hold_margin {extra} {
  in_each_mode {
    set_clock_uncertainty -hold [expr {0.05 + $extra}] [sram_clock_pins]
  }
}

proc remove_sram_hold_margin {} {
  in_each_mode {
    unset_clock_uncertainty -hold [sram_clock_pins]
  }
}

# Case analysis that a mode's constraints put on some ports, as a list of value and port, read from the SDC file
# itself so that the flow holds no copy of it. A port that the file leaves without case analysis, or names in a
# form that this reader does not take, is an error.
proc sdc_case_analysis {sdc ports} {
  set found {}
  set named {}
  set in [open $sdc]
  foreach line [split [read $in] \n] {
    if {![regexp {^\s*set_case_analysis\M} $line]} continue
    if {![regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line -> value names]} {
      close $in
      error "$sdc: case analysis in a form not read here: $line"
    }
    foreach name $names {
      if {$name in $ports} {
        lappend found $value $name
        lappend named $name
      }
    }
  }
  close $in
  foreach port $ports {
    if {$port ni $named} {
      error "$sdc: no case analysis on port $port"
    }
  }
  return $found
}

# Takes the case analysis off some ports in every mode, and puts it back as each mode's constraints give it.
proc free_case_analysis {ports} {
  foreach {mode sdc} [mode_constraints] {
    sdc_case_analysis $sdc $ports
  }
  in_each_mode {
    unset_case_analysis [get_ports $ports]
  }
}

proc restore_case_analysis {ports} {
  foreach {mode sdc} [mode_constraints] {
    set_mode $mode
    foreach {value port} [sdc_case_analysis $sdc $ports] {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode func
}
