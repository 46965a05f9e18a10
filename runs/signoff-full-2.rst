signoff-full-2: whole sign-off run of the base at the settled die
=================================================================

``signoff run signoff/arnprior.toml`` ran every check, in both modes and at the
three corners, on the layout that make built from a clean folder
(``build/flow``, run flow) at commit 34f9dee, from a clean export of that
commit. It took 127 minutes, DRC with the extra rules 127 of them.

Results
-------

::

   PASS  lock, design, bench (13 of 13), placement, size, grid, antenna,
         structure, crossings, coverage, equiv, macros, parasitics,
         electrical, corners, slack (36 of 36), constrained, sdc, clocks,
         exceptions, gatesim (16 of 16), mutants, power, ir, routing, rtl (7 of 7),
         lvs (27 of 27)
   FAIL  drc          3 of 6 items passed
         fail rule/M2Fil.a2: 2899 of '5.18. M2Fil.a2 : Max. Metal2:filler width is 5.0 um'
         fail rule/Pad.dR: 43 of 'Min. recommended Pad to EdgeSeal space ...'
         fail rule/metal2_filler_Offgrid: 35 of '3.1 metal2_filler_Offgrid ...'
   OPEN  goals        2 of 3 items passed
         fail die_area_um2: 7.7395e+06 (at most 7e+06) [open: ...]
   FAIL  record       7 of 8 items passed
         fail listed: 11 figures are not in runs/signoff.csv (--record writes them)
   SIGNOFF FAIL arnprior (not signed off): 27 passed; failed: drc, record; open: goals

==============================  =================  =================
figure                          signoff-full-1     signoff-full-2
==============================  =================  =================
die                             8.53 mm2           7.74 mm2
cells at synthesis              104,230            104,062
setup, func, slow               +0.031 ns          +0.113 ns
hold                            +0.129 ns          +0.052 ns
coverage, lines / branches      98.4% / 97.9%      98.4% / 98.0%
mutants, all / control          26 of 30, 16/20    27 of 30, 18/20
power, workload window          249.2 mW           256.2 mW
static IR drop, VDD / VSS       0.10% / 0.09%      0.12% / 0.13%
rtl                             fail (88)          pass
crossings                       fail               pass
routing                         fail (top layer)   pass
drc                             density            see below
==============================  =================  =================

The checks that failed in signoff-full-1 for rtl, crossings and routing pass,
and the density rules pass with the flow's fill: no MxFil.h, M2.j, AFil.g or
GFil.g marker remains.

Failures
--------

``M2Fil.a2`` and ``metal2_filler_Offgrid`` come from the free-form Metal2
pieces that the fill added for the one window that failed MxFil.h on flow3.
MFil.a2 allows no filler wider than 5 um, and 35 pieces followed the seal
ring's diagonal corners off the 5 nm grid. The own check of the fillers did
not look at size or grid. The fill now cuts the pieces by a mesh into squares of
4.58 um and drops any that is not rectilinear or on grid (commit 3e45a89). On
the same layout the own check of the Metal2 fillers then finds no width, space,
size, grid or spacing-to-metal fault, where it finds 2,906 over-size and 35
off-grid pieces on the GDS of this run, and the weak window keeps 26.9% of
Metal2. Make then rebuilt the base's GDS with the mended fill, and the kit's
own deck ran on it for the density rules (``run_drc.py --density_only``,
12 minutes: no violation) and for the Metal(n):filler and off-grid tables
(``--table=metalnfiller --table=offgrid``, 17 minutes): no filler marker, and
13,312 off-grid Metal1 pins, every one inside the kit's SRAM macros, which
sign-off takes as black boxes. Sign-off's own DRC has not run on the new GDS.

``Pad.dR`` is the kit's recommended distance of 25 um from a pad to the
EdgeSeal, which sign-off holds like every other rule. The ring at the kit's
minimum (run die-ring) took the seal-ring offset to rule Pad.d alone, 7.6 um
from the bond pad. A seal-ring offset of 61.4 um meets Pad.dR, and the core of
61% then needs a die of 2,818 um, 7.94 mm2. The die was not rebuilt in this
session.

``record``: the figures of the placement and slack checks were recorded from
this layout before the run ended, and the other figures are not in
``runs/signoff.csv``. A run of the checks that give them with ``--record``
(run record-2782) writes them.

Not checked by this run: the idle ratio (own check, 9.73%), the clock
insertion from the pad (own report, 2.688 ns at slow; sign-off's mean clock
latency is 2.55 ns and its skew 0.32 ns), the grid's current density (own
check on this run's IR folder, worst segment at 59.8% of its limit) and the
scan shift (own check, every chain).
