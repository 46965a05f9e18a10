Final revision routed on the 2,818 um die
=========================================

Runs route-dual-2818-a to -h built the final revision (``TALKERS`` = 2) on the
die of 2,818 um (seal-ring offset 61.4 um for rule Pad.dR), each from
synthesis to global routing at 8 threads in a build folder of its own, from a
scratch copy of the tree at commit 04b9912 with the one change named below.
Only -h was taken, into ``flow/regions_dual.tcl``.

Failure
-------

With the region table that routed on the 2,782 um die (run place-dual-c), the
global route after repair stopped the flow (run route-dual-2818-a):

::

   global route overflow: 12 gcell edges, 14 more at macro pins
   Error: global_route.tcl, 72 global route overflows on 12 gcell edges

Every overflowing edge is horizontal, in the one gcell column from x = 2,110.5
to 2,116.8 um, across the whole height of band A (y = 466 to 580 um), with a
capacity of 23 to 25 tracks and a usage one or two above it. That column lies
17 um west of the east end of macro rows 1 and 2 (2,134.1 um), which is band
A's only exit: the rows start on the core's west edge. A TopMetal1 stripe
(centre 2,116.6 um) and its via stacks down to the Metal1 rails stand in it.

Diagnosis
---------

The core moved 17.28 um east with the larger ring, which is not a multiple of
the global router's 6.3 um gcell, so every stripe now sits at another place in
its gcell than on the 2,782 um die. Runs -b to -d moved only the TopMetal1
stripes, to test whether that phase alone decided the overflow:

=====  ===================================================  ==================
run    TopMetal1 offset (stripe centre at the exit)          overflowing edges
=====  ===================================================  ==================
a      13.6 um (2,116.6 um, across two gcells)               12
b      15.22 um (the phase of the 2,782 um die)              2
c      16.95 um (wholly in the gcell east of the exit)        4, in both columns
d      10.65 um (wholly in the exit's gcell)                 12
=====  ===================================================  ==================

The stripe costs one or two tracks wherever it stands, and in run c the column
without it overflowed as well: the demand at the exit is at the capacity, and
the stripe's phase only decides where it spills. The power grid is the base's
and stays as it is.

The nets with a pin in band A west of 2,100 um and a pin east of the row end
were counted on the clock-tree databases by a script that was not kept, so
those counts are withdrawn from this record. The cause given below rests on
the RTL and the region table alone. The final revision's table had moved the
delay-table word registers (``u_delay_table.read_data`` and ``select_``) into
band A beside DT0 and DT1, to relieve the grid region. Those registers hold
``macro_data[select_2]``, a selection among all four delay-table macros
(``rtl/delay_table.sv``), so the 128 read bits of DT2 and DT3, whose read
registers stand in band B, came down the east column and into band A through
its exit, besides the 64 selected bits going back out to the engine. In the
base these registers stand with the engine in the east column, and only the
128 read bits of DT0 and DT1 leave band A.

Runs -e to -g tried other causes first and did not remove the overflow:

=====  ===================================================  ==================  ===================
run    change                                               overflowing edges   clock-tree setup
=====  ===================================================  ==================  ===================
e      band A east of the rows joins the grid region; the   22                  -0.123 ns (placed
       south region ends at the rows' end                                       -0.54 ns)
f      grid half 0 in a region of its own, band A west of   9                   -0.025 ns
       the rows' end, so that its pipeline does not
       straddle the exit
g      signals also on Metal1                               12                  -0.049 ns
=====  ===================================================  ==================  ===================

Fix
---

Run -h keeps the delay-table word and select registers in the grid region, as
in the base; the rest of the final revision's table is unchanged.

=============================  ==============  ==============
figure                         run a           run h
=============================  ==============  ==============
global route overflow          12 edges        0
overflow at macro pins         14              0
clock-tree setup, slow         -0.049 ns       +0.020 ns
clock-tree hold, slow / fast   0.150 / 0.030   0.141 / 0.030
grid region at placement       79.1%           82.3%
south region at placement      63.7%           61.7%
=============================  ==============  ==============

The grid region, at 82.3%, is as full as the fullest region of the base
(82.0% in run flow3). The make-built layout of the final revision (build/dual)
carries the fix; its routed and sign-off figures are in the run records that
follow.

Not run on runs -a to -g: detailed routing, extraction, sign-off.
