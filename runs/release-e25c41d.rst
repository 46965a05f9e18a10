release-e25c41d: ``make signoff`` from a clean checkout of commit e25c41d
=========================================================================

``make signoff`` ran in a clean clone of commit e25c41d, with ``build/`` a
link to an empty folder and 8 threads, under ``/usr/bin/time -v``. It built the
base (``TALKERS = 1``) into ``build/flow``, ran the whole sign-off run
``signoff run signoff/arnprior.toml`` and the own checks, then did the same for
the final revision (``TALKERS = 2``) in ``build/dual`` with
``signoff run signoff/arnprior_dual.toml``. No run had ``--record``; each
record check compared its figures with ``runs/signoff.csv``. The
sign-off command was version 1.6d.

The final revision's layout was built in the same clone while the base's
sign-off run went on, by ``make gds routed-picture TALKERS=2 BUILD=build/dual``,
the command with which the final revision's half begins; that half then found
it current ("Nothing to be done"). A continuous-integration run
(``bash .ci/run`` on another clean clone of e25c41d, empty HOME) ran beside the
base's sign-off run and passed in 31 minutes.

Timeline (UTC, 2026-12-22 and 23): base build 17:33 to 17:51; base
sign-off run 17:51 to 21:31; base own checks to 21:59; final revision's
sign-off run from 21:59, stopped at 00:16 before its verdict. On 2026-12-23,
in the same clone and build folder, ``make signoff-dual`` ran the final
revision's half again, whole, from 01:00 to 04:53 (3 h 53 min, exit 0).

``make signoff`` has two prerequisites, ``signoff-base`` and ``signoff-dual``,
each of which builds its revision (if not current), runs its whole sign-off run
and then its own checks, and fails if any of them failed. The first call of
``make signoff`` completed ``signoff-base`` (exit 0) and was stopped in
``signoff-dual``; the second call was ``make signoff-dual`` alone, which ran
that half from its start: its build step found the final revision's layout
current ("Nothing to be done"), and its sign-off run wrote a new result into
the same output folder. Both halves thus ran whole in one clean checkout of
e25c41d, in two calls of make on two days.

Both verdicts of the README are reproduced: base SIGNOFF OPEN and final
revision SIGNOFF OPEN, each with 29 checks passed, the record check among them,
and only the die goal open. Release 1.0 is declared at commit e25c41d on the
strength of this record. In one call, ``make signoff`` needs about 8 h 45 min
on this machine (base half 4 h 26 min, the final revision's build 24 min, its
half 3 h 53 min), longer than a run may last on this machine (8 h), hence the
two calls. The first part of the extra DRC rules, which runs flat on one
thread, took 3 h 13 min in the base's run and 3 h 11 min in the final
revision's. Earlier, run signoff-dual-2818-whole's DRC took 6,917 s (1 h 55
min) in all, against 13,196 s for the base and 13,305 s for the final revision
here and 12,216 s in run release-80953ba; the cause of the difference was not
found.

Base half
---------

::

   PASS  lock, design, bench (13 of 13), placement, size, structure, grid
         (15 of 15), antenna, crossings (10 of 10), coverage, macros
         (19 of 19), equiv, parasitics, electrical (19 of 19), slack
         (36 of 36), corners (12 of 12), mutants, gatesim (16 of 16),
         constrained, exceptions, clocks, sdc, power, routing, ir, rtl
         (7 of 7), lvs (27 of 27, 4,905 s), drc (3 of 3, 13,196 s),
         record (19 of 19)
   OPEN  goals        2 of 3 items passed
   SIGNOFF OPEN arnprior (not signed off): 29 passed; open: goals;
         not applicable: frozen, rebuilt, levels, faults

The one open item is the die goal (7.9411e+06 um2 against at most 7e+06),
which stands in ``signoff/pending``. The record check passed all 19 of its items
against the figures of run signoff-2818b in ``runs/signoff.csv``. The run's
figures include 104,114 cells at synthesis, a report latency of 12,612 cycles,
die 7.94 mm2, core 4.68 mm2 and cell area 2.041 mm2.

Own checks, in the same make call (exit 0):

==============================  ==============================================
check                           result
==============================  ==============================================
``check-floorplan``             pass, 63.6% placed utilization
``route-check``                 pass, setup +0.166 ns at slow, hold +0.046 ns
                                at fast, 0 router markers, 0 of 123,543 nets
                                without wires
``clock-report``                ``core_clk`` insertion 2.689 ns from the pad,
                                skew 0.320 ns at slow (limits 3.5 and 0.6 ns)
``scan-sim``                    pass, 18,417 of 18,417 flops on eight chains
                                of up to 3,043
``equiv``                       equivalent: RTL to synthesized netlist, and
                                synthesized to final netlist
``xcheck``                      pass, four-state reset check on the RTL, the
                                synthesized and the stitched netlists
``grid-em``                     worst segment at 47.7% of its DC limit
``idle-ratio``                  9.74% of full load (limit 15%)
==============================  ==============================================

Final revision's half
---------------------

``make signoff-dual`` on 2026-12-23, exit 0. The sign-off run, 01:00 to
04:41::

   PASS  lock, design, bench (15 of 15), placement, size, structure, grid
         (15 of 15), antenna, coverage, crossings (10 of 10), macros
         (19 of 19), equiv, parasitics, electrical (19 of 19), corners
         (12 of 12), slack (36 of 36), mutants, exceptions, constrained,
         clocks, sdc, gatesim (20 of 20), power, routing, ir, rtl (7 of 7),
         lvs (27 of 27, 4,498 s), drc (3 of 3, 13,305 s), record (19 of 19)
   OPEN  goals        2 of 3 items passed
   SIGNOFF OPEN arnprior_dual (not signed off): 29 passed; open: goals;
         not applicable: frozen, rebuilt, levels, faults

The one open item is the die goal (7.9411e+06 um2 against at most 7e+06),
which stands in ``signoff/pending``. The record check passed all 19 of its
items against the figures of run signoff-dual-2818-whole in
``runs/signoff.csv``. The run's figures include 109,369 cells at synthesis
(report.json), a report latency of 12,628 cycles, setup slack +0.063 ns, hold
slack +0.057 ns, power 257.78 mW and cell area 2.121 mm2. DRC began at 01:28;
its first part of the extra rules ran from 01:28 to 04:39, and DRC
counted 574 markers, not in its result, inside the kit's black boxes where a
bond pad meets its I/O cell, as in the base's run.

The own checks then ran in the same make call, 04:41 to 04:53, and all
passed, with the figures of the table below (the same as in the hand run of
the day before): ``core_clk`` insertion 2.445 ns and skew 0.222 ns at slow,
19,148 flops on eight chains of up to 3,170, worst grid segment 49.18%, idle
ratio 10.29%.

The first attempt, on 2026-12-22, passed 27 checks::

   PASS  lock, design, bench (15 of 15), placement, size, structure, grid
         (15 of 15), antenna, coverage, crossings (10 of 10), macros
         (19 of 19), equiv, mutants, parasitics, electrical (19 of 19), slack
         (36 of 36), corners (12 of 12), exceptions, constrained, clocks, sdc,
         gatesim (20 of 20), power, routing, ir, rtl (7 of 7), lvs (27 of 27,
         4,849 s)

and was still in DRC when it was stopped at 00:16, so it gave no verdict, and
its goals and record checks did not run. DRC began at 22:30; its parts other
than the first part of the extra rules (density, the back-end deck and extra
rules 1 to 4) had ended by 23:43, and that first part, which runs flat on one
thread (as its log in the base's run says), had run for 1 h 46 min. In the
base's run the same part ran from 18:18 to 21:31 (3 h 13 min), so the final
revision's was not expected to end within the time left.

Own checks of the final revision in that first attempt: the final revision's
half runs them after its sign-off run, which did not end then. The same command
as in the Makefile (``make -k check-floorplan route-check clock-report scan-sim
equiv grid-em xcheck-stitched idle-ratio TALKERS=2 BUILD=build/dual ...``) was
run by hand in the same clone from 22:44, while the sign-off run's DRC went on
and once the run's IR results that ``grid-em`` reads were written; it ended
with exit 0 at 23:05.

==============================  ==============================================
check                           result
==============================  ==============================================
``check-floorplan``             pass, 66.4% placed utilization (ceiling 69%)
``route-check``                 pass, setup +0.191 ns at slow, hold +0.053 ns
                                at fast, 0 router markers, 0 of 128,205 nets
                                without wires
``clock-report``                ``core_clk`` insertion 2.445 ns from the pad,
                                skew 0.222 ns at slow, the figures of run
                                dual-2818, now from the clean rebuild
``scan-sim``                    pass, 19,148 of 19,148 flops on eight chains
                                of up to 3,170
``equiv``                       equivalent: RTL to synthesized netlist, and
                                synthesized to final netlist
``xcheck-stitched``             pass, four-state reset check on the stitched
                                netlist
``grid-em``                     worst segment at 49.18% of its DC limit
``idle-ratio``                  10.29% of full load (limit 15%)
==============================  ==============================================

``make views TALKERS=2 BUILD=build/dual`` with this run's parasitics built and
checked its 12 views in 26 s.


Layouts
-------

SHA-256 of the clean build's results, equal to those of the earlier clean
build (record release-80953ba):

==========================  ==================================================
file                        sum (first 16 digits)
==========================  ==================================================
``build/flow/final.def``    6b5c9f8c917053ad
``build/flow/final.v``      b657e3380e94d6ab
``build/dual/final.def``    6ca55959ad12c527, as in run signoff-dual-2818-whole
``build/dual/final.v``      fa1e71d922a96ca7
==========================  ==================================================

The routed pictures that ``make routed-picture`` drew in this build are
byte for byte ``route-2818.png`` and ``route-dual-2818.png``;
``release-e25c41d.png`` puts the two side by side (base left, final right),
scaled down with ``convert +append -resize 1400x -colors 64``.

``make views`` on the base's build, with the parasitics of this base sign-off
run (``VIEWS_PARASITICS=build/signoff/arnprior/parasitics``), built and checked
its 12 views in 38 s.
