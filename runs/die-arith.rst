Run die-arith: smaller lane arithmetic
======================================

Cause
-----

The die for 61% utilization is 2,924 um square against the specification's
7 mm2. The two lanes hold most of the cell area. A synthesis with the FFT
units, the rotators and the normalizer kept as modules gives, for each lane:

==============================  ===========  =========
unit                            area (um2)   registers
==============================  ===========  =========
lane, own logic                 137,800      1,170
three rotators (512, 128, 32)   169,400      582
normalizer                      87,500       695
rotator by W8                   17,400       75
==============================  ===========  =========

The cross-spectrum product in the lane splits X_j into bytes and registers
eight partial products of 24 bits (192 registers), which a four-operand sum
then adds. The rotators already sum each byte's two products in one tree and
register four values of 25 bits.

Change
------

The cross-spectrum product now sums each byte's two products before the
register, as the rotators do, so the lane registers four values of 25 bits
(``real_high``, ``real_low``, ``imaginary_high``, ``imaginary_low``) and the
second stage adds two operands. Every product and sum is exact at these
widths, so the cross-spectrum and all later results are unchanged, and the
latency stays the same. This removes 92 registers in each lane.

Two further changes were synthesized and dropped, because synthesis added
more logic than the registers saved:

==========================================  ==========  ===============
change                                      registers   cell area
==========================================  ==========  ===============
rotators: table and sign in one stage       -192        +0.0240 mm2
normalizer: bit length in the first stage   -202        +0.0020 mm2
cross-spectrum sums before the register     -184        -0.0140 mm2
==========================================  ==========  ===============

Results
-------

Synthesis and placement at die 2,920 um with the current flow scripts. The
base is the netlist with the normalizer flags and the grid word register
already fixed (build/h_rtl_t3). The scan-inserted area adds 14.5 um2 to every
register, and the die is the square root of the scan-inserted area over 0.61
plus 1.612 mm2 of macros, plus 720 um of ring (2 x 309.12 um for the minimum
ring of run die-ring).

====================================  ==============  ==============
figure                                base            die-arith
====================================  ==============  ==============
cells                                 104,098         103,624
registers                             18,417          18,233
standard-cell area                    1.7122 mm2      1.6982 mm2
scan-inserted area                    1.9793 mm2      1.9626 mm2
derived die side                      2,924 um        2,918 um
derived die area                      8.55 mm2        8.51 mm2
same, minimum ring                    7.96 mm2        7.93 mm2
synthesis estimate, slack             0.14 ns         0.10 ns
placed WNS                            -0.15 ns        0.00 ns
placed TNS                            -0.19 ns        0.00 ns
placed design area                    3.564 mm2       3.550 mm2
====================================  ==============  ==============

The base's failing paths at placement are a tracker register
(``az_f[3]`` to ``az_f[9]``, -0.15 ns) and ``u_span_32.out_im[14]`` to
``u_rotate_128.high_re[21]`` (-0.02 ns). The merged cross-spectrum tree is
no longer the latest path of synthesis, which is now in the normalizer::

  the latest path runs from u_core/u_transform/g_lane[1].u_lane/u_normalizer.y4[0]$_DFF_P_/Q
  to u_core/u_transform/g_lane[1].u_lane/u_normalizer.cx[1][16]$_DFF_P_/D

The change takes 0.8% off the scan-inserted area. The die stays over 7 mm2,
so this attempt does not meet the goal alone.

Checks and open items
---------------------

The model tests, the unit tests of the transform, the FFT and the grid, and
every run of the chip testbench pass on the changed RTL. The transform unit
test fails when the sign of one product in ``imaginary_low`` is flipped.

A formal proof of old against new was tried on the changed section alone. A
bounded check over three cycles from a free start did not finish in 15
minutes, nor did a combinational miter in ABC (``iprove``). The same miter
with a fault planted in ``real_low`` was found unequal at once. The change is
therefore proved by simulation only. The placement is one seed, and the
difference in placed WNS lies within the spread between placements. Clock
tree, routing and sign-off were not run on this netlist.

Outcome
-------

The change is not taken into the design. It gains 0.8% of the area, no formal
check of it finished, and the die is derived from the two attempts that are
(runs die-scan and die-ring). ``rtl/lane.sv`` stays as frozen.
