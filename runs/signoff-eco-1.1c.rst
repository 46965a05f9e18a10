signoff-eco-1.1c: both halves of release 1.1's sign-off, whole
===============================================================

``make signoff SIGNOFF_RECORD=--record`` ran on 2026-12-24 in the build folder
of record eco-1.1b, with 8 threads and sign-off command version 1.6d. It
started at commit 38b4414; the make-rule changes of ba16e17 (an unchanged
patch keeps its date; each half's record hashes its own rows of
``runs/signoff.csv``) and the ``equiv-direct`` change of 2efadeb were made in
the tree while the base's run went on, before its own checks, so the records
of both halves are keyed by the inputs of those commits.

The layouts are those of commit dd83ede (record eco-1.1b). The patch script,
rewritten at 920cc37, wrote the same ``patch.tcl`` byte for byte for both
revisions, which then kept its date, so neither stage ran again:
``final.def`` SHA-256 08098564d3a249bd (base) and 91c0b6e1d8980348 (final),
as in eco-1.1b. The pictures are those of eco-1.1b (``eco-1.1b.png``,
``eco-1.1b-dual.png``).

Base half
---------

The whole run ``signoff run signoff/arnprior_eco.toml --record`` took 07:08
to 08:58 UTC (1 h 50 min), DRC 6,598 s of it, then the own checks to 09:03::

   PASS  lock, design (14 of 14), size, placement, bench (15 of 15),
         structure, grid (15 of 15), antenna, crossings (10 of 10),
         parasitics, equiv, electrical (19 of 19), corners (12 of 12), slack
         (36 of 36), macros (19 of 19), coverage, clocks (19 of 19),
         constrained (19 of 19), exceptions, sdc (22 of 22), gatesim (20 of
         20), mutants, frozen (7 of 7), power, routing (6 of 6), ir, rtl (7
         of 7), lvs (27 of 27, 2,968 s), drc (3 of 3, 6,598 s)
   OPEN  goals        9 of 10 items passed
         fail die_area_um2: 7.9411e+06 (at most 7e+06) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arnprior_eco (not signed off): 29 passed; open: goals;
         not applicable: rebuilt, levels, faults, record

The 17 figures it wrote are those that record eco-1.1b's run wrote: the file
``runs/signoff.csv`` came out of this run unchanged (report latency 12,612
cycles, setup +0.033969 ns, hold +0.051082 ns, power 258.65 mW, 104,084
cells at synthesis). The mutant survivors are the five of eco-1.1b.

Own checks (``make eco-checks`` within ``make signoff``), all passed:
floorplan check, route check, clock report (``core_clk`` insertion 2.710 ns,
skew 0.337 ns at the slow corner), scan shift through 18,422 of 18,422
flip-flops, equivalence (patched RTL to the patched copy's synthesis in 30 s,
layout to the ECO's netlist in 2 s), the four-state reset check on the RTL,
the ECO's netlist and the stitched netlist, grid current density (worst
segment at 47.7% of its limit), idle ratio 9.76% (the simulation of
eco-1.1b, which make found current) and drawn antennas (31 rules
without a marker; the report of eco-1.1b's run on the same GDS, which make
found current).

A second call of ``make signoff-eco`` at commit 22b8d65 printed the recorded
result ("recorded for these inputs") instead of running the half again.

Final revision's half
---------------------

The whole run ``signoff run signoff/arnprior_dual_eco.toml --record`` took
09:03 to 11:06 UTC (2 h 3 min), DRC 7,378 s of it, then the own checks to
11:11::

   PASS  lock, design (14 of 14), size, placement, bench (17 of 17),
         structure, grid (15 of 15), antenna, crossings (10 of 10),
         parasitics, electrical (19 of 19), corners (12 of 12), slack (36 of
         36), equiv, macros (19 of 19), constrained (19 of 19), clocks (19 of
         19), sdc (22 of 22), exceptions, coverage, gatesim (24 of 24), frozen
         (7 of 7), mutants, power, routing (6 of 6), ir, rtl (7 of 7), lvs (27
         of 27, 3,183 s), drc (3 of 3, 7,378 s)
   OPEN  goals        9 of 10 items passed
         fail die_area_um2: 7.9411e+06 (at most 7e+06) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arnprior_dual_eco (not signed off): 29 passed; open: goals;
         not applicable: rebuilt, levels, faults, record

Figures written (``runs/signoff.csv``, rows ``arnprior_dual_eco``): report
latency 12,628 cycles, setup +0.039767 ns, hold +0.056837 ns, power 257.914
mW, 109,389 cells at synthesis, 66,642 timed endpoints. IR drop 0.107% on
VDD and 0.113% on VSS. Coverage 98.36% of lines and 98.01% of branches;
mutants 27 of 30 and 18 of 20 in control, the five survivors of eco-1.1b
(sequencer's state compare, ``track_assign``, a clock gate's test enable,
fft512's ``chained``, ``second_found``), each in tb/README.rst's table.

Own checks (``make eco-checks`` within ``make signoff``), all passed:
floorplan check, route check (0 router markers, 0 of 128,261 nets without
wires), clock report (``core_clk`` insertion 2.445 ns, skew 0.222 ns at the
slow corner), scan shift through 19,153 of 19,153 flip-flops, equivalence
(30 s and 2 s), the four-state reset checks, grid current density (worst
segment at 49.2% of its limit, Metal1), idle ratio 10.31% (the simulation of
eco-1.1b, which make found current), and drawn antennas (31 rules without a
marker; the report of eco-1.1b's run on the same GDS, which make found
current).

``make signoff`` ended with both records at ``signoff 0`` and ``checks 0``.

Proof of the layout against the RTL
-----------------------------------

Sign-off's ``rtl`` check passes 7 of 7 items but notes that it is not a full
proof: 17,687 of 18,501 registers' next states are proved equal to the RTL in
the base (18,420 of 19,232 in the final revision), and 814 compare points
(812) rest on 64 random runs of 20,000 cycles without a difference. Of the
base's 814, 809 are in the transform lanes (the products of the rotators and
of the cross-spectrum, for example
``g_lane[1].u_lane.u_fft.u_rotate_512.high_re``) and 5 are the sample
writer's ``square``. Sign-off's ``equiv`` check proves the layout equal to
the ECO's netlist register by register (18,425 of 18,425; 19,156 of 19,156
in the final revision).

``make eco-checks ECO_CHECKS=equiv-direct`` (the layout netlist straight
against the patched RTL, with the patched copy's synthesis stages as hints, 4
threads, 1,800 s budget) ended INCONCLUSIVE (exit 2) after 1,789 s: 396
compare points undecided, 227 registers of the reference without a partner,
6.7 GB peak. Run again with the release's synthesis stages as hints
(``EQUIV_HINTS=build/flow/synth/stages``), which describe the units that the
ECO's netlist takes from the release, it ended INCONCLUSIVE after 1,791 s
with 89 compare points undecided (4.6 GB peak). Neither is a pass. The step
from the patched copy's synthesis to the ECO's netlist, whose unchanged units
come from the release's synthesis, is therefore proved by no check of our
own; the own ``equiv`` proves the patched RTL equal to the patched copy's
synthesis and the layout equal to the ECO's netlist. It stands open as
``release_1_1:merged_netlist`` in ``signoff/pending``.

Stage script tidy (run tidy)
----------------------------

Commit c5f5a86 states the reach of 60 um and the fanout of 8 once in
``flow/functional_eco.tcl`` and keeps the cells made firm apart from the held
objects. Before it was committed, the stage ran with the changed script from
the same ``patch.tcl`` and release databases, 8 threads, into a scratch
folder, once for each revision (about 10 minutes each). ``functional_eco.odb``,
``functional_eco.def``, ``functional_eco.spef`` and the stage's summary and
scenes reports came out byte for byte as in the build folder (SHA-256; DEF
08098564d3a249bd base, 91c0b6e1d8980348 final). The sign-off runs above are of
the layouts built by the script before the change. Because the stage's stamp
changes, the next ``make eco-layout`` runs the stage again; the GDS it then
writes carries new time stamps, so the records of both halves no longer match
and ``make signoff`` runs them again.
