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

proc read_scene_constraints {} {
  global func_sdc shift_sdc slow_libs fast_libs
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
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
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.05 + $extra}] [sram_clock_pins]
  }
  set_mode func
}

proc remove_sram_hold_margin {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_clock_uncertainty -hold [sram_clock_pins]
  }
  set_mode func
}
