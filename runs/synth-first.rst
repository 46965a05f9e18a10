First full synthesis
====================

The first synthesis of the whole RTL (``make synth``, slow corner, registers
kept under their names, units kept as modules) gave 103,850 cells, of which
18,306 are registers. Without the 3,027 buffers and ties there are 100,760
standard cells. The synthesis estimate met the 6.51 ns clock with 0.07 ns to
spare. The latest path runs through the lane 0 FFT rotator
(``u_fft.u_rotate_128``).

::

   Note: [FLOW-040] 103850 cells, 18306 of them registers, area 3934466.7;
   the clock of 6.51 ns is met with 0.07 ns to spare

Standard-cell area by unit, without macros and pads (mm2):

=====================  =======  =========  =============
unit                   cells    registers  area
=====================  =======  =========  =============
lane 0                 43,207   7,045      0.689
lane 1                 43,075   7,045      0.688
transform (rest)       2,173    620        0.044
grid (rest)            3,192    807        0.061
grid half 0            2,225    402        0.037
grid half 1            2,147    386        0.036
sample_writer          2,713    552        0.046
register_file          1,926    486        0.036
snapshot               648      311        0.018
tdm_receiver           797      218        0.016
frame_buffer           300      192        0.010
ring_node              509      129        0.010
sequencer              441      76         0.007
tracker                385      31         0.005
arnprior_core          48       6          0.001
total                  103,787  18,306     1.703
=====================  =======  =========  =============

The swap to scan flip-flops adds 14.5 um2 a register, 0.266 mm2 in all, so the
scan-inserted netlist holds 1.969 mm2 of cells. At 61% utilization the trial
core (1,920 um square, 2.075 mm2 free of macros) holds 1.28 mm2, so the design
needs 154% of that. The two lanes are 81% of the cell area. Each holds 4,064
flip-flops in the FFT delay stages of span 64 and below, which is why registers
are 46% of the area.

The netlist was then laid out on the trial die (run trial-2640) and on a die
sized for 61% (run place-2920-a).

Not checked here: equivalence of this netlist with the RTL.
