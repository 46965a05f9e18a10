Microarchitecture
=================

This chapter fixes the signals between units. Every signal named here is
synchronous to the ``core_clk`` tree (free-running or one of its gated
branches) unless its clock is given. Active-low resets are asynchronous in
assertion. ``proc_rst_n`` is the core reset combined with soft reset, taken
from a flip-flop in the sequencer; ``core_rst_n`` is the core reset alone.

Clocks inside the core
----------------------

=================  ============================================  ======================
clock              loads                                         gate enable
=================  ============================================  ======================
``core_clk``       sample writer, frame buffer, snapshot,        free-running
                   sequencer, delay table, register file
``clk_if``         spectrum store, GCC store, transform control  from snapshot start to
                                                                 grid end
``clk_lane[l]``    lane ``l``                                    forward and pair phases
``clk_grid[h]``    grid half ``h``; half 0 also the grid         grid and tracker phase
                   control and the tracker
=================  ============================================  ======================

Every gate is open while ``proc_rst_n`` is low, and while ``scan_en`` or
``test_mode`` is high.

Snapshot to spectrum store
--------------------------

==================  ====  ==========================================================
signal              bits  meaning
==================  ====  ==========================================================
``snap_we``         1     write all four spectrum macros at ``snap_addr``
``snap_addr``       8     word address, the same in every macro
``snap_data``       256   macro m's word in ``[64m+63:64m]``
==================  ====  ==========================================================

Sequencer and the transform
---------------------------

``xf_start`` (one cycle) starts the forward transforms of the spectrum store's
contents. ``xf_done`` (one cycle) follows the last GCC write of the last pair.

Transform to GCC store, for each bank b
---------------------------------------

==================  ====  ==========================================================
signal              bits  meaning
==================  ====  ==========================================================
``gcc_we[b]``       1     write
``gcc_addr[b]``     8     word address
``gcc_half[b]``     2     bit 0 writes ``[15:0]``, bit 1 writes ``[31:16]``
``gcc_data[b]``     32    the lag value in whichever half is written
==================  ====  ==========================================================

Register file to delay table
----------------------------

``dt_we`` (one cycle) with ``dt_point[9:0]`` and ``dt_data[63:0]`` stores one
point. The delay table holds it until a cycle without a grid read.

Sequencer and grid engine
-------------------------

``grid_start`` (one cycle) starts the coarse pass. ``grid_done`` (one cycle)
comes with ``best_point[9:0]`` and ``best_score[23:0]``, which hold until the
next ``grid_start``.

Tracker
-------

==================  ====  ======  =================================================
signal              bits  dir     meaning
==================  ====  ======  =================================================
``update``          1     in      one cycle, once a hop
``processed``       1     in      the hop was processed
``point``           10    in      best point (ignored unless processed)
``score``           24    in      best score (ignored unless processed)
``score_min``       24    in      ``SCORE_MIN``
``jump_dist``       6     in      ``TRACK_PARAMS``
``jump_hops``       4     in
``hold_hops``       4     in
``smooth_shift``    3     in
``valid``           1     out     from the cycle after ``update``
``track_point``     10    out
``az_f``            10    out
``flags``           8     out     report flags 0 to 7; bits 1 and 6 are zero here
==================  ====  ======  =================================================

Sequencer to register file
--------------------------

``report_we`` (one cycle) with ``report[127:0]`` (word w in ``[32w+31:32w]``)
writes the report register and sets the unread flag. ``busy``,
``overrun_count[15:0]`` and ``drop_count[15:0]`` are status inputs.
``sync_errors_gray[7:0]`` comes from the ``tdm_bclk`` domain and is
synchronized in the register file.

Register file outputs: ``soft_reset``, ``energy_threshold[31:0]``,
``score_min[23:0]``, ``jump_dist``, ``jump_hops``, ``hold_hops``,
``smooth_shift``, ``dt_we``, ``dt_point``, ``dt_data`` and ``core_ready``
(1 once ``core_rst_n`` has been released).

TDM receiver to sample writer
-----------------------------

``frame_data[95:0]`` (microphone m in ``[12m+11:12m]``) is loaded in the
``tdm_bclk`` domain with bit 255 of a frame, and ``frame_toggle`` changes in the
same edge. The data holds for the next 256 bit clocks.

Sample writer to sequencer and snapshot
---------------------------------------

==================  ====  ==========================================================
signal              bits  meaning
==================  ====  ==========================================================
``hop_end``         1     once the hop's energies are complete, about ten cycles after its last frame is written
``hop_number``      16    number of the hop that ended
``energy_max``      32    largest energy of that hop
``stored``          10    frames stored since reset, saturating at 512
``write_word``      7     word of the next frame, which is the frame's oldest word
``snap_busy``       1     in, the snapshot owns the frame buffer
==================  ====  ==========================================================
