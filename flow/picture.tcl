set build $::env(BUILD)

read_lef $::env(TECH_LEF)
foreach lef [list $::env(CELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) {*}$::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $build/placed.def

save_image -resolution 4.0 $build/placed.png
