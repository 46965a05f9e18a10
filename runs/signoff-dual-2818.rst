signoff-dual-2818: the final revision on the 2,818 um die
=========================================================

Make built the final revision (``TALKERS`` = 2) into ``build/dual`` at commit
657e1f5: the base's die of 2,818 um, pads, macro rows, power grid and clock
structure, its own region table with the delay-table word registers back in
the grid region (run route-dual-2818), and the ECO rounds that repair the
test controls' trees. ``route-dual-2818.png`` beside this record is the
layout's picture, written by ``flow/picture.py``. Sign-off ran on it in two
parts from a clean export of commit 43d20ae, whose flow and RTL are those of
657e1f5:

* signoff-dual-2818-part: ``--only`` lock, design, placement, size, grid,
  antenna, structure, crossings, parasitics, electrical, corners, slack,
  macros, exceptions, clocks, sdc, constrained, routing, power, ir
  (17 min 31 s, 4 jobs);
* signoff-dual-2818-func: ``--only`` bench, coverage, mutants, gatesim, equiv,
  rtl (4 jobs);
* signoff-dual-2818-lvs: ``--only lvs`` (44 min 51 s, 2 jobs, alongside the
  base's whole run once its own LVS had ended).

All three end SIGNOFF PARTIAL with every check that they ran passed. ``drc``,
the goals and ``record`` were not run on this layout, so the final revision
has no whole run yet.

Results
-------

::

   signoff-dual-2818-part
   PASS  lock, design, size, placement, structure, grid, crossings (10 of 10),
         antenna, parasitics, electrical (19 of 19), slack (36 of 36),
         corners, routing, macros, power, exceptions, constrained, clocks,
         sdc, ir
   SIGNOFF PARTIAL arnprior_dual

   signoff-dual-2818-func
   PASS  equiv, bench (15 of 15), coverage, gatesim (20 of 20), rtl (7 of 7),
         mutants
   SIGNOFF PARTIAL arnprior_dual (not signed off): 6 passed

   signoff-dual-2818-lvs
   PASS  lvs          27 of 27 items passed, 2688 s

==================================  ==================  ==================
figure                              signoff-dual-2      signoff-dual-2818
                                    (2,782 um die)      part and func
==================================  ==================  ==================
cells at synthesis                  109,502             109,369
placed cells                                            127,240
cell area                           2.124 mm2           2.121 mm2
setup, func, slow                   +0.034 ns           +0.063 ns
hold, func, fast                    +0.054 ns           +0.057 ns
worst slew                                              2.26 ns (at most
                                                        2.507)
power, workload window              260.3 mW            257.8 mW
static IR drop, VDD / VSS           0.12% / 0.10%       0.11% / 0.11%
report latency                      12,628 cycles       12,628 cycles
                                    (signoff-dual-1)
coverage, lines / branches          98.3% / 98.0%       98.3% / 98.0%
                                    (signoff-dual-1)
mutants, all / control              27 of 30, 17/20     27 of 30, 18/20
                                    (signoff-dual-1)
==================================  ==================  ==================

The bench, coverage and mutant figures of signoff-dual-1 were of the RTL
before the clock gates' SCE was taken from ``scan_en`` alone (commit
0d98adb); signoff-dual-2818-func is of the RTL as it stands. Its five
survivors (``enable_lane`` stuck at 1, the ``track_assign`` distance bit, the
grid gate's test enable, ``fft512``'s ``chained``, ``second_found``'s reset)
are the ones that the unit tests and proofs listed in ``tb/README.rst``
answer; sign-off proved two further control mutants equivalent.

Own checks on the same layout, from the same export:

=============================  ==========================================
check                          result
=============================  ==========================================
floorplan, placed limit 69%    pass, 2.038 mm2 placed, 66.4% of the core
                               less the macros
route check                    pass, setup +0.191 ns slow, hold +0.053 ns
                               fast, on sign-off's SPEF of the first ECO
                               round
clock report, slow             ``core_clk`` 2.445 ns insertion, 0.222 ns
                               skew; ``tdm_bclk`` 1.064 / 0.041 ns;
                               ``ring_clk`` 1.574 / 0.027 ns
scan shift                     pass, every chain (longest 3,170)
reset check, stitched netlist  pass
equivalence                    proved, synthesized and final netlists
idle ratio                     10.29% (19.5 of 189.3 mW)
grid current density           worst segment at 49.2% of its limit (Metal1
                               at minimum width), on signoff-dual-2818-part's
                               IR folder
views                          ``make views views-check`` with
                               ``VIEWS_PARASITICS`` of signoff-dual-2818-part:
                               12 files, 25 s
=============================  ==========================================

The scan shift, stitched reset check, floorplan check and idle ratio ran on
the layout of commit 798eb2c, whose placement and netlist before the ECO
rounds are those of 657e1f5; the other checks ran on the layout of 657e1f5.

Not run: sign-off's ``drc`` on this GDS, the goals, whose die figure is the
base's 7.94 mm2, and ``record``. The fill and seal ring are made by the same
scripts as the base's, whose DRC passed every rule in runs signoff-2818 and
signoff-2818b, but that is no check of this GDS.
