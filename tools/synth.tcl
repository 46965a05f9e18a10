# gatesyn tools/synth.tcl
# inputs come from the environment that tools/tools.mk sets

set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner
# the standard cells come first, since the first Liberty sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)

# pads are never buffers, scan flops come from the scan swap, and the rest are the kit's unusable cells
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers keep their names and polarity so that the register-by-register checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay as modules so that area can be counted per unit
set_keep_hierarchy $::env(SYNTH_KEEP)

# the revision comes in as the default of the top's TALKERS parameter
read_rtl -top $::env(SYNTH_TOP) -define ARNPRIOR_TALKERS=$::env(SYNTH_TALKERS) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the pads drive and receive every port, and a pad whose core side is unread until scan is stitched stays
set_layout_estimate -no_port_buffers
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]

# the inner stages guide the equivalence proof and leave the netlist as it is
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
write_netlist $out/arnprior.v
