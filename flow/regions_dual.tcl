# the second tracker and the track assignment join the grid engine in the south-east column
dict set place_regions grid cells [list {u_core/u_grid/} {u_core/g_tracker\[1\].} {u_core/g_assign.}]
