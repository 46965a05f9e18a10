Placement on the 2,920 um die
=============================

Runs place-2920-a and place-2920-b placed the first synthesis on the die sized
for 61% (``DIE_SIZE = 2920``): core 2,199.84 x 2,196.18 um, macros 1.612 mm2,
bands of 134 um (A), 456 um (lane 0), 456 um (lane 1) and 142 um (B). The
whole flow, synthesis to picture, took under two minutes on eight threads.

In place-2920-a the detailed-placement stage only repaired design rules. Setup
at the slow corner, with ideal clocks, missed by 0.79 ns in the grid halves'
24-bit accumulators, the sample writer's squares and the FFT rotators:

::

   u_core/u_grid/g_half[0].u_half/sum[23]$_DFFE_PP_/D   5.95   6.75   -0.79 (VIOLATED)
   u_core/u_sample_writer/square[22]$_DFF_P_/D           5.94   6.57   -0.63 (VIOLATED)
   u_core/u_transform/g_lane[0].u_lane/u_fft.u_rotate_512.high_im[23]$_DFF_P_/D  5.94  6.54  -0.60 (VIOLATED)

Timing-driven global placement had only sized and buffered once. In
place-2920-b a setup repair on placement wires was added before legalization,
which left only two SRAM read registers short:

::

   u_core/u_frame_buffer/g_macro[1].u_sram.rdata[45]$_DFF_P_/D   5.87   5.92   -0.05 (VIOLATED)

===============  ==============  ==============
figure           place-2920-a    place-2920-b
===============  ==============  ==============
setup WNS        -0.79 ns        -0.05 ns
setup TNS        -25.78 ns       -0.06 ns
hold WNS         -0.63 ns        -0.63 ns
cell area        2.060 mm2       2.048 mm2
global route     38 overflow     0 overflow
===============  ==============  ==============

Hold fails by 0.63 ns at the SRAM data inputs, whose hold time at the slow
corner is 0.90 ns. With ideal clocks that is expected, and it is left to the
hold repair after the clock tree. The tightest global-route area (140% of
capacity, 1.7% of the die over 100%) lies at the west core edge beside the
macro rows.

A later RTL drop (run place-2920-c, 104,551 cells) placed at -1.42 ns: lane 1's
unit normalizer (``u_normalizer.y3``) was spread along long wires driven by
small cells. It is not yet diagnosed.

The picture ``runs/place-2920-c.png`` is of run place-2920-c, whose floorplan is the same. It shows the pad ring, the macro rows and the power grid, which hides the cells.
Not run: clock tree, routing, DRC.
