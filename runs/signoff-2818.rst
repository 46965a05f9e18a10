signoff-2818: whole sign-off run of the base on the 2,818 um die
================================================================

``signoff run signoff/arnprior.toml --record`` ran every check, in both modes
and at the three corners, on the layout that make built into ``build/flow``
(run flow-2818) at commit 04b9912: the die of 2,818 um for rule Pad.dR, the
mended Metal2 fill, the clock gates' SCE from ``scan_en`` alone (design review
S6) and every scan chain ending on a flip-flop with a reset (S18). It ran from
a clean export of that commit and took 1 h 58 min, with a peak of 16 GB.
The layout differs from that of run signoff-2818b only in the ECO rounds'
cells, and ``route-2818.png`` shows the latter.

Results
-------

::

   PASS  lock, design, bench (13 of 13), placement, size, grid, antenna,
         structure, crossings (10 of 10), parasitics, equiv, corners,
         slack (36 of 36), coverage, macros, exceptions, clocks, sdc,
         constrained, mutants, gatesim (16 of 16), power, routing, ir,
         rtl (7 of 7), lvs (27 of 27)
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 5 pins over; worst rebuffer66474/A
              2.733 ns (at most 2.507), max_cap60757/A 2.733 ns (at most 2.507)
         fail slew/shift/slow_1p08V_125C: 5 pins over; (the same pins)
   FAIL  drc          3 of 6 items passed
         fail pending/rule/Pad.dR: nothing fails under the pending row
              arnprior:drc:rule/Pad.dR: remove the row
         fail pending/rule/M2Fil.a2: nothing fails under the pending row ...
         fail pending/rule/metal2_filler_Offgrid: nothing fails under the
              pending row ...
   OPEN  goals        2 of 3 items passed
         fail die_area_um2: 7.9411e+06 (at most 7e+06) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL arnprior (not signed off): 26 passed; failed: drc, electrical;
         open: goals

==============================  =================  =================
figure                          signoff-full-2     signoff-2818
==============================  =================  =================
die                             2,782 um, 7.74     2,818 um, 7.94
                                mm2                mm2
cells at synthesis              104,062            104,114
cell area                       2.040 mm2          2.041 mm2
setup, func, slow               +0.113 ns          +0.123 ns
hold                            +0.052 ns          +0.051 ns
coverage, lines / branches      98.4% / 98.0%      98.4% / 98.0%
mutants, all / control          27 of 30, 18/20    27 of 30, 18/20
power, workload window          256.2 mW           258.5 mW
static IR drop, VDD / VSS       0.12% / 0.13%      0.17% / 0.10%
LVS                             27 of 27           27 of 27
DRC rule markers                2,977              0
==============================  =================  =================

Every DRC rule of the kit's decks passed, with the density rules, Pad.dR
(the seal-ring offset of 61.4 um) and the Metal2 fill as mended in commit
3e45a89. The three failing DRC items are the pending rows of those rules,
which the export still carried: nothing fails under them, and they are
removed from ``signoff/pending``. 574 markers where a bond pad meets its I/O
cell lie inside the kit's cells, which sign-off takes as black boxes.

Failure
-------

The slew check failed on one net: ``net66433``, driven by ``rebuffer66433``
(``sg13g2_inv_1``) with 0.354 pF of wire to four loads about 1 mm away, 2.557
ns at the driver and 2.733 ns at the loads against 2.507 ns. The net is in the
tree of ``scan_en`` (pad, ``max_cap59460``, ``rebuffer66433``), which both
modes hold constant by case analysis. The flow's timing then propagates no
slew along it (its own analysis on the same database with sign-off's SPEF of
the slow corner reports 0.76 ns at ``rebuffer66474/A``), so none of the
repairs of placement, global routing or either ECO round saw it, while
sign-off judges every net's slew in each mode. The net's capacitance is the
same in sign-off's extraction of the first ECO round's layout (0.356 pF), so
the last round did not make it.

Fix: each ECO round repairs the design rules once more with ``scan_en`` and
``test_mode`` free of case analysis in both modes, with 10% of each slew limit
in hand, and sets the case analysis again before anything else is timed
(``flow/eco.tcl``, commit 657e1f5). On the base the first round then made 673
new or resized cells, three more than before. Run signoff-2818b is the whole
run of that layout.

Not checked by this run: the own checks of the same layout (floorplan 63.6%
placed, route check, clock report 2.690 ns insertion and 0.319 ns skew at slow,
scan shift, equivalence, reset check on the RTL, synthesized and stitched
netlists, idle ratio 9.74%; all pass, run flow-2818), and the grid's current
density, which was not run on this run's IR folder.
