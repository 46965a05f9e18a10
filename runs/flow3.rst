flow3: the settled die of 2,782 um
===================================

The layout flow ran from synthesis to GDS at the settled die (2,782 um square,
7.74 mm2) with the delay-line scan segments, the ring at the kit's minimum,
the packed normalizer flags and single grid delay word, and the new clock tree
settings (commits a153dcb to fa31027). The base layout ``build/flow`` was then
rebuilt by make from a clean folder at commit 34f9dee and gave the same DEF.

Synthesis gives 104,098 cells and 18,417 registers. The scan swap takes
10,737 of them, and the scan-inserted cells come to 1.868 mm2, 60.9% of the
core less macros. The floorplan check passes, with the six ``core_clk`` chains
of 3,008 to 3,040 flip-flops.

================================  ================  ================
figure                            signed layout     flow3
                                  (signoff-full-1)
================================  ================  ================
die                               2,920 um          2,782 um
die area                          8.53 mm2          7.74 mm2
placed cells                      2.074 mm2         1.951 mm2
placed WNS / TNS                  0.00 / 0.00 ns    -0.03 / -0.03 ns
first ECO round, slow setup       n/a               +0.151 ns
last ECO round, slow setup        +0.024 ns         +0.219 ns
last ECO round, fast hold         +0.09 ns          +0.048 ns
global route overflow             0                 0 (5 at macro pins)
router violations                 0                 0
core_clk insertion, slow          3.30 ns           2.688 ns
core_clk skew, slow               0.24 ns           0.231 ns
================================  ================  ================

The insertion of 2.688 ns is the own clock report with only routed nets
extracted (see ``clock-insertion.rst``). Sign-off's slack, electrical and
clocks checks passed on flow3 alone (``signoff run --only
slack,electrical,clocks``, 8 minutes).

The kit's density deck on flow3's GDS (``run_drc.py --density_only``, 19
minutes) found one marker::

  Violated rules are : {'M2Fil.h'}
  polygon: (1600,800;1600,1600;2400,1600;2400,800)  'Local Density Window Violation'

The window over lane 0 and the east column held 24.84% of Metal2 and filler
against 25%. Its standard-cell area had 21% to 24% in every 100 um square, and
22,471 um2 of room at least the filler's width was left by the grids of bars
and squares, which sit on a fixed pitch. The fill now draws what the grids
leave as polygons of its own shape (commit 0deda36). On flow3's GDS this added
39,345 pieces and 0.112 mm2 of Metal2, the window reads 28.1%, and no Metal2
filler is narrower than 1 um or closer than 0.42 um to another (own check of
the filler layer over the whole die). The density deck was not run again on
that GDS; the whole sign-off run checks it.
