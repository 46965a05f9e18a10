# grid engine with its azimuth entries, also beside row 3 beyond 380 um, which lane 0 gives up
dict set place_regions grid east {{1 0 {}} {2 0 {}} {3 380 {}}}
dict set place_regions lane_0 east {{3 0 380} {4 250 320}}

# The delay-table word registers stay with the grid engine in the east column, as in the base. They select among
# all four delay-table macros, and in band A they drew the 128 read bits of DT2 and DT3 from band B into band A
# through its only exit, east of rows 1 and 2, which then overflowed (run route-dual-2818).

# second report next to the register file, at the east end of band B
dict set place_regions north cells [concat [dict get $place_regions north cells] {{u_core/u_register_file/g_second.}}]

# The trackers and the track assignment stay in the east column beside rows 4 and 5, which grows 80 um westward
# for them. The assignment's logic is flattened into the core glue and follows no region, so its registers stay too.
dict set place_regions lane_1 east {{5 250 320} {6 0 {}}}
