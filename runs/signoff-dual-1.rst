signoff-dual-1 and signoff-dual-2: the final revision's sign-off checks
=======================================================================

The final revision's layout (run dual, ``build/dual``, commit 6928737) went
through every check of ``signoff/arnprior_dual.toml`` but ``drc`` and ``lvs``,
in two runs with ``--only`` beside the base's whole run, since only one whole
run may go at a time and the decks of both would not fit the memory together.
The final revision has had no whole run, and no DRC or LVS.

signoff-dual-1 (function and logic, 23 minutes)::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_report_latency_cycles=12628

signoff-dual-2 (timing and layout, 32 minutes)::

   PASS  size, placement, antenna, electrical, parasitics, corners, slack,
         power, constrained, exceptions, clocks, sdc, ir, routing, grid, macros
   FAIL  goals        1 of 3 items passed
         fail die_area_um2: 7.7395e+06 (at most 7e+06)
   figures: synth_cells=1.0947e+05 cell_area_um2=2.1239e+06 power_mw=260.28
   setup_slack_ns=0.03396 hold_slack_ns=0.054276

The goals check also marked ``bench_report_latency_cycles`` as unmeasured,
since the bench was not part of that run; signoff-dual-1 measured 12,628
cycles against 15,360. The die goal fails as the base's does, and stands in
``signoff/pending``.

The mutant run left two survivors beyond the base's: bit 5 of the single
candidate's distance to track 0 in ``track_assign``, and ``second_found`` in
the grid engine without reset. Both are answered by unit tests
(``tb/README.rst``). The own checks on ``build/dual`` pass: the floorplan check
(69% placed limit), the route check, the clock report (2.695 ns insertion,
0.315 ns skew at slow), the scan shift through every chain, equivalence of the
final netlist, and the idle ratio of 10.29% on the synthesized netlist.

The grid's current density, from the IR folder of signoff-dual-2, has its
worst segment at 55.9% of the DC limit (own check, ``make grid-em``).

``signoff run --only lvs`` (signoff-dual-lvs, 39 minutes, after the base's
whole run) passed 27 of 27 items on the same GDS.

Not run on the final revision: ``drc``, a whole run and ``--record``, and the
idle ratio on the routed netlist. Its GDS was made with the fill before the
mend of commit 3e45a89, so its Metal2 fillers would break M2Fil.a2 as the
base's did.
