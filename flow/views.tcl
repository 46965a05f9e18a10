source flow/settings.tcl

set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)

# one corner a session
# With several corners loaded the timing model takes the slow clock-to-output at every corner, so each corner is
# written from a session that has read only its own libraries.
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $build/final.odb
set top [[ord::get_db_block] getName]
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

# functional constraints without driving cells
# The model would count a port's driving cell into every arc from that port, the clock ports' too, so the
# set_driving_cell lines are left out of the copy that it is written from.
set source [open $func_sdc]
set model_sdc $work/func_model_$corner.sdc
set copy [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc

# timing model
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_MODEL)
