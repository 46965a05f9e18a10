# the stitched chains are only in the placed database
read_db $::env(SCAN_DATABASE)

# bond pads are layout alone and have no simulation model
write_verilog -remove_cells {bondpad_70x70} $::env(SCAN_NETLIST)
