foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# a netlist without its clock tree drives every clock pin from the pad, and the slew that gives
# would be charged to every flip-flop, so the clocks take a built tree's slew instead
if {$::env(POWER_CLOCK_TRANSITION) ne ""} {
  set_assigned_transition $::env(POWER_CLOCK_TRANSITION) [get_pins -hierarchical */CLK]
}
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

report_power -digits 6
