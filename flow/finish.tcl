source flow/settings.tcl

read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
set source $build/11_eco_signoff.odb
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
read_db $source

# signal ports on the bond pads' Metal5, the top signal layer; the pads reach TopMetal2 on every pin
set block [ord::get_db_block]
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $port_layer {*}$corners
    }
  }
}

write_db $build/final.odb
write_def $build/final.def

# netlists without fill: one for timing, one with the supplies for LVS
set fillers [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $fillers $build/final.v
write_verilog -remove_cells $fillers -include_pwr_gnd $build/final_supplies.v
