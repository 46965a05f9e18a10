read_db $::env(NETLIST_DATABASE)

# pad fillers, corners, bond pads, core fill, taps and antenna diodes have no function, and most have no timing view
set layout_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {PAD_SPACER COVER CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
    lappend layout_only [$master getName]
  }
}

write_verilog -remove_cells [lsort -unique $layout_only] $::env(NETLIST_OUT)
