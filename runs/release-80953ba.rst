release-80953ba: ``make signoff`` from a clean checkout of commit 80953ba, base half
====================================================================================

``make signoff`` ran in a clean clone of commit 80953ba, with ``build/`` a
link to an empty folder, and 8 threads. Its base half built the base
(``TALKERS = 1``) into ``build/flow``, ran the whole sign-off run
``signoff run signoff/arnprior.toml`` (without ``--record``, so the record
check compared the figures with ``runs/signoff.csv``) and the own checks. The
final revision's layout was built in the same clone, while the base half ran,
by ``make gds routed-picture TALKERS=2 BUILD=build/dual``, the command with
which the final revision's half begins; that half then found it current. The
final revision's sign-off run was stopped after a few minutes, before any
verdict, because it could not end within the time left for this work. The
release is therefore not declared.

Base half
---------

::

   PASS  lock, design, bench (13 of 13), size, placement, structure, grid,
         antenna, coverage, crossings, macros (19 of 19), equiv,
         parasitics, electrical (19 of 19), corners (12 of 12), slack
         (36 of 36), mutants, gatesim (16 of 16), constrained, clocks, sdc,
         exceptions, power, routing, ir, rtl (7 of 7), lvs (27 of 27),
         drc (3 of 3, 12,216 s), record (19 of 19)
   OPEN  goals        2 of 3 items passed
         fail die_area_um2: 7.9411e+06 (at most 7e+06) [open]
   SIGNOFF OPEN arnprior (not signed off): 29 passed; open: goals;
         not applicable: frozen, rebuilt, levels, faults

The verdict and the figures are those of run signoff-2818b: synthesis 104,114
cells, setup slack +0.121 ns, hold +0.051 ns, power 258.5 mW, report latency
12,612 cycles; the record check passed all 19 figures recorded in
``runs/signoff.csv``. DRC took 12,216 s; the final revision's layout build and
a continuous-integration run ran beside it.

``release-80953ba.png`` is the routed base layout of this build, drawn by
``flow/picture.py`` from ``build/flow/final.def`` and scaled down.

Own checks, in the same make call (exit 0): floorplan pass (63.6% placed);
route check pass (setup +0.166 ns at slow, hold +0.046 ns at fast); clock
report ran; scan shift pass (eight chains, up to 3,043 flops); equivalence of
the synthesized and final netlists proved; four-state reset check pass on the
RTL, the synthesized and the stitched netlists; grid current density, worst
segment at 47.7% of its limit; idle ratio 9.74%.

Layouts
-------

SHA-256 of the clean build's results:

==========================  ==================================================
file                        sum (first 16 digits)
==========================  ==================================================
``build/flow/final.def``    6b5c9f8c917053ad
``build/flow/final.v``      b657e3380e94d6ab
``build/dual/final.def``    6ca55959ad12c527, as in run signoff-dual-2818-whole
``build/dual/final.v``      fa1e71d922a96ca7
==========================  ==================================================

Continuous integration (``bash .ci/run``, clean clone of 80953ba, empty HOME)
passed in 29 minutes alongside this run.
