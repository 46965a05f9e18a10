# macro rows, south to north; pins always face the band named
set macro_rows {
  {1 MX band_a {frame_buffer 0} {delay_table 0} {gcc_store 0}}
  {2 R0 band_a {frame_buffer 1} {delay_table 1} {gcc_store 1}}
  {3 MX lane_0 {delay_line 0} {delay_line 1}}
  {4 R0 lane_0 {spectrum_store 0} {spectrum_store 1}}
  {5 MX lane_1 {spectrum_store 2} {spectrum_store 3}}
  {6 R0 lane_1 {delay_line 2} {delay_line 3}}
  {7 MX band_b {frame_buffer 2} {delay_table 2} {gcc_store 2}}
  {8 R0 band_b {frame_buffer 3} {delay_table 3} {gcc_store 3}}
}

# stores: master of their macros and a pattern of their wrapper's path
# the spectrum store is the transform's u_store
set macro_stores {
  frame_buffer   RM_IHPSG13_1P_256x48_c2_bm_bist {frame_buffer}
  spectrum_store RM_IHPSG13_1P_256x64_c2_bm_bist {spectrum|u_transform/u_store\.}
  delay_table    RM_IHPSG13_1P_256x64_c2_bm_bist {delay_table}
  gcc_store      RM_IHPSG13_1P_256x32_c2_bm_bist {gcc}
  delay_line     RM_IHPSG13_2P_256x32_c2_bm_bist {lane}
}

# order between rows: band below a row, row, band above it
# rows 2 and 3, 4 and 5, 6 and 7 stand back to back
set row_stack {row 1 band band_a row 2 gap 2-3 row 3 band lane_0 row 4 gap 4-5 row 5 band lane_1 row 6 gap 6-7 row 7 band band_b row 8}

# Macros of one store, in order. Delay lines go by lane (the first number after "lane" in the path),
# then by name, so that entries 2l and 2l+1 belong to lane l.
proc find_store_macros {block store} {
  global macro_stores
  foreach {name cell pattern} $macro_stores {
    if {$name eq $store} {
      break
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} continue
    set path [$inst getName]
    if {![regexp $pattern $path]} continue
    set key $path
    if {$store eq "delay_line" && [regexp {lane\D{0,3}(\d+)} $path -> lane]} {
      set key [format "%03d %s" $lane $path]
    }
    lappend found [list $key $inst]
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
