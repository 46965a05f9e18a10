signoff-2818b: whole sign-off run of the base, SIGNOFF OPEN
===========================================================

``signoff run signoff/arnprior.toml --record`` ran every check, in both modes
and at the three corners, on the layout that make built into ``build/flow``
at commit 657e1f5 (run flow-2818 with the ECO rounds of that commit, which
repair the ``scan_en`` and ``test_mode`` trees). It ran from a clean export of
commit 43d20ae, whose flow and RTL are those of 657e1f5, and took 1 h 54 min
with a peak of 16 GB. ``route-2818.png`` beside this record is the layout's
picture, written by ``flow/picture.py``.

Results
-------

::

   PASS  lock, design, bench (13 of 13), placement, size, structure, grid,
         antenna, crossings (10 of 10), coverage, equiv, macros, parasitics,
         electrical (19 of 19), slack (36 of 36), corners, gatesim (16 of 16),
         constrained, clocks, sdc, exceptions, mutants, power, routing, ir,
         rtl (7 of 7), lvs (27 of 27), drc (3 of 3: 863 KLayout rules and
         density)
   OPEN  goals        2 of 3 items passed
         fail die_area_um2: 7.9411e+06 (at most 7e+06) [open: die 2,818 um
              square, 7.94 mm2, over the 7 mm2 of the specification after
              three attempts (runs die-scan, die-ring, die-arith) ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arnprior (not signed off): 28 passed; open: goals;
         not applicable: frozen, rebuilt, levels, faults, record

==============================  =================  =================
figure                          signoff-2818       signoff-2818b
==============================  =================  =================
cells at synthesis              104,114            104,114
placed cells                                       122,576
cell area                       2.041 mm2          2.041 mm2
setup, func, slow               +0.123 ns          +0.121 ns
hold                            +0.051 ns          +0.051 ns
worst slew against its limit    2.733 ns over      within (electrical
                                2.507 (scan_en)    19 of 19)
power, workload window          258.5 mW           258.5 mW
static IR drop, VDD / VSS       0.17% / 0.10%      0.17% / 0.10%
coverage, lines / branches      98.4% / 98.0%      98.4% / 98.0%
mutants, all / control          27 of 30, 18/20    27 of 30, 18/20
report latency                  12,612 cycles      12,612 cycles
LVS                             27 of 27           27 of 27
DRC                             every rule clean   every rule clean
verdict                         FAIL               OPEN (die goal)
==============================  =================  =================

Continuous integration built the base again from a clean clone of commit
dc871b9 (``bash .ci/run``, 19 min 31 s, passed): its ``placed.def``,
``eco.def``, ``11_eco_signoff.odb`` and ``final.def`` have the same SHA-256
sums as those of the layout that this run signed.

The only item open is the die goal of the specification, 7 mm2, which three
recorded attempts missed (floorplan chapter; runs die-scan, die-ring and
die-arith). The die of 7.94 mm2 meets the goal of 8.53 mm2 derived at RTL
freeze. ``--record`` wrote the run's 17 main figures to ``runs/signoff.csv``.

Sign-off's mean clock latency of ``core_clk`` is 2.48 ns at slow, with a skew
of 0.42 ns between its registers' arrivals. The own clock report, which
measures from the pad at the slow corner on the same layout, gives 2.689 ns of
insertion and 0.320 ns of skew (limits 3.5 and 0.6 ns).

Own checks of the same layout, from the same export (runs flow-2818 and this
one):

=============================  ==========================================
check                          result
=============================  ==========================================
floorplan                      pass, 1.951 mm2 placed, 63.6%
route check                    pass, setup +0.166 ns slow, hold +0.046 ns
                               fast, on sign-off's SPEF of the first ECO
                               round
clock report, slow             ``core_clk`` 2.689 ns / 0.320 ns;
                               ``tdm_bclk`` 0.956 / 0.028 ns; ``ring_clk``
                               1.607 / 0.068 ns
scan shift                     pass, every chain (longest 3,043)
reset check                    pass on the RTL, the synthesized netlist and
                               the stitched netlist
equivalence                    proved, synthesized and final netlists
idle ratio                     9.74% (18.2 of 187.3 mW)
grid current density           worst segment at 47.7% of its limit, on this
                               run's IR folder
views                          ``make views views-check`` with this run's
                               parasitics: 12 files, 14 s
=============================  ==========================================

The floorplan, scan shift, reset and idle-ratio checks ran on the layout of
commit 04b9912, whose placement and netlist before the ECO rounds are those of
657e1f5.

Not checked by this run: the four-state reset check, the scan shift and the
idle ratio, which sign-off does not make (own checks above), and the antenna
rule with the stricter copy of the kit's deck that the closing notes of the
sign-off command describe.
