set build $::env(BUILD)
set platform $::env(PLATFORM)
set kit $::env(KIT)
set_thread_count $::env(THREADS)

# views
set tech_lef $::env(TECH_LEF)
set lefs [list $::env(CELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) {*}$::env(SRAM_LEFS)]
set slow_libs $::env(SLOW_LIBS)
set func_sdc constraints/func.sdc

# floorplan
# die, pad ring and core in um; the core is what the pad ring and the core ring leave, on the site and row grid
set die_size $::env(DIE_SIZE)
# The seal ring that the kit's generator draws ends 36.4 um inside the die edge. Rule Pad.d keeps a pad 7.5 um
# from its EdgeSeal ring and the recommended rule Pad.dR 25 um, which sign-off holds: 36.4 + 25 = 61.4 um.
set sealring_offset 61.4
set bondpad_size 70.0
set io_length 180.0
# The I/O cells' TopMetal1 and TopMetal2 obstructions reach their inner edge, so the core ring keeps rule TM2.b
# (2 um) from it. pdngen drops a ring side that is nearer.
set io_ring_gap 2.0
set site CoreSite
set site_width 0.48
set row_pitch 3.78

# pads by side, in order along the side; supplies go by kind and side
set pad_sides {
  north {iovdd vdd scan_en test_mode scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
         scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6]
         scan_in[7] scan_out[7] vss iovss}
  east  {iovdd vdd ring_in ring_out report_ready vss iovss}
  south {iovdd vdd tdm_bclk core_clk ring_clk rst_n vss iovss}
  west  {iovdd vdd tdm_data tdm_fsync vss iovss}
}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# utilization of the placed cells over the core less the macros: the base revision's ceiling
# (the final revision's ceiling is FINAL_UTILIZATION_LIMIT in the Makefile)
set utilization_limit 0.66

# macros
# halos are the room kept free of cells around each macro, in um
set macro_halo_x 10.08
set macro_halo_y 18.9
set macro_gap_x 4.8
set back_to_back_gap 7.56
# share of the free height that each band gets, from the area of its units
set band_weights {band_a 0.3 lane_0 1.0 lane_1 1.0 band_b 0.3}

# power grid
# ring width from current density, a supply pad's full-load feed at most 76% of the TopMetal1 limit
set core_ring_width 5.0
# rule TM2.b
set core_ring_spacing 2.0
set core_ring_offset 1.0
set rail_width 0.44
set top1_width 4.0
set top1_pitch 75.6
set top1_offset 13.6
set top2_width 4.0
set top2_pitch 75.6
set top2_offset 13.6
set sram_strap_width 2.0
set sram_strap_spacing 2.0
set sram_strap_pitch 14.0
set sram_strap_offset 3.0

# scan
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 tdm_bclk 7 ring_clk}
set scan_swap {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_stripe 40.0
# The FFT delay-line flip-flops shift through their own functional path, so inside a segment they stay plain and
# only the segment head, the stage's store register, gets a scan twin.
set scan_segment_cells {*.g_flops.line*}

# placement
set place_density 0.70
set place_seed 1
set dont_use_layout {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn* sg13g2_einvn*}

# placement regions
# Each region is the band between the two macro rows whose pins face it, and parts {row from to} of the east
# column beside rows, in um east of the row's end ("to" empty runs to the core edge). A cell goes to the first
# region with a path that starts its name. The spine beside the spectrum store holds its read registers as they
# fan out to both lanes. The east column beside rows 4 and 5 beyond 400 um is left to cells of no region
# (sequencer, snapshot, tracker, core glue).
set place_regions {
  lane_0 {
    band lane_0
    east {{3 0 {}} {4 250 400}}
    cells {{u_core/u_transform/g_lane\[0\].u_lane/} {u_core/u_transform/u_store.g_macro\[0\].} {u_core/u_transform/u_store.g_macro\[1\].}}
  }
  lane_1 {
    band lane_1
    east {{5 250 400} {6 0 {}}}
    cells {{u_core/u_transform/g_lane\[1\].u_lane/} {u_core/u_transform/u_store.g_macro\[2\].} {u_core/u_transform/u_store.g_macro\[3\].}}
  }
  spine {
    band {}
    east {{4 0 250} {5 0 250}}
    cells {{u_core/u_transform/}}
  }
  south {
    band band_a
    east {}
    cells {{u_core/u_sample_writer/} {u_core/u_tdm_receiver/} {u_core/u_grid/g_half\[0\].}
           {u_core/u_frame_buffer/g_macro\[0\].} {u_core/u_frame_buffer/g_macro\[1\].}
           {u_core/u_grid/u_delay_table.g_macro\[0\].} {u_core/u_grid/u_delay_table.g_macro\[1\].}
           {u_core/u_grid/u_gcc_store.g_bank\[0\].} {u_core/u_grid/u_gcc_store.g_bank\[1\].}}
  }
  north {
    band band_b
    east {}
    cells {{u_core/u_grid/g_half\[1\].}
           {u_core/u_frame_buffer/g_macro\[2\].} {u_core/u_frame_buffer/g_macro\[3\].}
           {u_core/u_grid/u_delay_table.g_macro\[2\].} {u_core/u_grid/u_delay_table.g_macro\[3\].}
           {u_core/u_grid/u_gcc_store.g_bank\[2\].} {u_core/u_grid/u_gcc_store.g_bank\[3\].}}
  }
  ring {
    band {}
    east {{7 0 {}} {8 0 {}}}
    cells {{u_core/u_register_file/} {u_core/u_ring_node/}}
  }
  grid {
    band {}
    east {{1 0 {}} {2 0 {}}}
    cells {{u_core/u_grid/}}
  }
}
# the final revision places its added units by a table of its own, so the base stays as it is
if {[info exists ::env(TALKERS)] && $::env(TALKERS) == 2} {
  source flow/regions_dual.tcl
}

# clock tree
# The skew bound keeps each SRAM and its read registers on one leaf level.
set clock_tree_skew 0.2
# The trunks leave band A round the east end of rows 1 and 2 and reach the far bands after about 3 mm, so
# repeaters may stand up to 1,500 um apart. At the default spacing the tree took 16 levels and 2.5 ns.
set clock_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_tree_root_buffer sg13g2_buf_16
set clock_tree_buffer_distance 1500

# routing layers
# Clock trunks run on Metal4 and Metal5 from the clock tree on, because their resistance is a third of Metal2's.
# With trunks on Metal2 and Metal3 the extracted insertion delay of core_clk was 4.2 ns, over its limit of 3.5 ns.
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5

proc read_views {} {
  global tech_lef lefs slow_libs
  read_lef $tech_lef
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

# options of the layout tool beyond OpenROAD's
source $::env(LAYOUT_HOOKS)
