signoff-dual-2818-whole: whole sign-off run of the final revision, SIGNOFF OPEN
================================================================================

``signoff run signoff/arnprior_dual.toml --record`` ran every check, in both
modes and at the three corners, on the layout that make built into
``build/dual`` at commit 657e1f5 (run signoff-dual-2818). It ran from a clean
export of commit e9cc75c, whose flow and RTL are those of 657e1f5, and took
1 h 56 min with a peak of 17 GB. ``route-dual-2818.png`` beside the record
signoff-dual-2818 is the layout's picture.

The same layout comes from later commits: a clean checkout of commit 1cb172f,
which reads the test controls' case analysis from the SDC files in the ECO
rounds, built both revisions again and gave the same ``7_cts.odb``,
``10_eco.odb``, ``eco.def``, ``11_eco_signoff.odb``, ``final.def`` and
``final.v`` (SHA-256), and GDS files that differ only in their time stamps.
The run's own list of inputs gives ``final.def`` as ``6ca55959ad12c527...``,
the sum of that rebuild.

Results
-------

::

   PASS  lock, design, bench (15 of 15), coverage, mutants, gatesim (20 of 20),
         size, equiv, rtl (7 of 7), structure, crossings (10 of 10),
         placement, macros (19 of 19), grid (15 of 15), routing (0 of 128,360
         nets open, 0 violations), antenna, power, ir, drc (3 of 3: 863
         KLayout rules and density), lvs (27 of 27), corners (12 of 12),
         parasitics, slack (36 of 36), clocks (19 of 19), electrical
         (19 of 19), sdc, constrained, exceptions
   OPEN  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 7.9411e+06 (at most 7e+06) [open: the final
              revision keeps the base's die of 2,818 um square, 7.94 mm2,
              over the 7 mm2 of the specification (see
              arnprior:goals:die_area_um2)]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arnprior_dual (not signed off): 28 passed; open: goals;
         not applicable: frozen, rebuilt, levels, faults, record

The longest checks were ``drc`` (6,917 s), ``lvs`` (3,155 s) and ``rtl``
(1,682 s).

==============================  ======================  ====================
figure                          signoff-dual-2818       signoff-dual-2818-whole
                                part and func
==============================  ======================  ====================
cells at synthesis              109,369                 109,369
cells, buffers and ties aside                           106,180
cell area                       2.121 mm2               2.121 mm2
core area                                               4.681 mm2
worst setup-type slack, slow    +0.063 ns               +0.063 ns (recovery,
                                                        core reset to a
                                                        synchronizer)
worst setup slack, func, slow                           +0.076 ns
hold                            +0.057 ns               +0.057 ns
worst slew against its limit    2.26 ns (2.507)         2.26 ns (2.507)
power, workload window          257.8 mW                257.8 mW
static IR drop, VDD / VSS       0.11% / 0.11%           0.107% / 0.113%
coverage, lines / branches      98.3% / 98.0%           98.3% / 98.0%
mutants, all / control          27 of 30, 18/20         27 of 30, 18/20
report latency                  12,628 cycles           12,628 cycles
LVS                             27 of 27                27 of 27
DRC                             not run                 every rule clean
verdict                         PARTIAL                 OPEN (die goal)
==============================  ======================  ====================

The only item open is the die goal of the specification, 7 mm2; the final
revision keeps the base's outline as the requirements ask, and the base's
three attempts on the die are in runs die-scan, die-ring and die-arith.
``--record`` wrote the run's 17 main figures to ``runs/signoff.csv`` beside
the base's.

Sign-off's port-register skew of ``core_clk`` in shift mode is 0.108 ns at
slow (12 port registers, mean arrival 2.33 ns); the own clock report on the
same layout gives 2.445 ns of insertion from the pad and 0.222 ns of skew at
slow (limits 3.5 and 0.6 ns).

The survivors are the five that the record signoff-dual-2818 lists, with the
unit tests and proofs of ``tb/README.rst`` that answer them; sign-off proved
two further control mutants equivalent.

Own checks
----------

The own checks ran on the final revision's layout rebuilt from a clean
checkout of commit 1cb172f (``TALKERS=2 BUILD=build/dual``; the same DEF and
netlist as the run above), with the grid current density read from this run's
IR results. The make call that ran them ended with exit 0 after 9 minutes.

==============================  ==============================================
check                           result
==============================  ==============================================
``check-floorplan``             pass, 66.4% placed utilization (ceiling 69%)
``route-check``                 pass, setup +0.191 ns at slow, hold +0.053 ns
                                at fast
``scan-sim``                    pass, 19,148 scan flops, chains of up to 3,170
``xcheck-stitched``             pass, four-state reset check on the stitched
                                netlist
``equiv``                       equivalent, synthesized and final netlists
``idle-ratio``                  10.29% of full load (limit 15%)
``grid-em``                     worst segment at 49.18% of its DC limit
``clock-report``                ran; its figures were not kept with this
                                record, and the README's clock figures are
                                those of run dual-2818 (2.445 ns, 0.222 ns)
==============================  ==============================================
