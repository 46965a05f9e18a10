source flow/settings.tcl

set views $::env(VIEWS_DIR)
set shift_sdc constraints/shift.sdc

read_views
read_db $build/final.odb
set top [[ord::get_db_block] getName]

# abstract
# Every layer in use is blocked over the whole die, since the chip is placed as a whole and nothing routes over it.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# constraints of each mode on the final netlist
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
write_sdc -mode func $views/${top}_func.sdc
write_sdc -mode shift $views/${top}_shift.sdc
