# grid engine with its azimuth entries, also beside row 3 beyond 380 um, which lane 0 gives up
dict set place_regions grid east {{1 0 {}} {2 0 {}} {3 380 {}}}
dict set place_regions lane_0 east {{3 0 380} {4 250 320}}

# delay-table word registers into band A, beside DT0 and DT1
dict set place_regions south cells [concat [dict get $place_regions south cells] {
  {u_core/u_grid/u_delay_table.read_data} {u_core/u_grid/u_delay_table.select_}}]

# second report next to the register file, at the east end of band B
dict set place_regions north cells [concat [dict get $place_regions north cells] {{u_core/u_register_file/g_second.}}]

# The trackers and the track assignment stay in the east column beside rows 4 and 5, which grows 80 um westward
# for them. The assignment's logic is flattened into the core glue and follows no region, so its registers stay too.
dict set place_regions lane_1 east {{5 250 320} {6 0 {}}}
