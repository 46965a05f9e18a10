Run die-ring: pad ring and core ring at the kit's minimum
==========================================================

Cause
-----

The die for 61% utilization is 2,920 um square (8.53 mm2) against the
specification's 7 mm2. Each side spent 360 um outside the core: seal-ring
offset 70 um, bond pad 70 um, I/O cell 180 um and 40 um for the core ring
(6 um from the core, two 10 um rings 4 um apart, 10 um from the I/O cells).
That is 43% of the die.

Change
------

Each part of the ring was set to the least that the SG13G2 Layout Rules and
the kit's own cells allow (the table in the Die and pad ring section of the
Floorplan chapter). The seal ring that the kit's generator draws reaches
36.4 um in from the die edge, and rule Pad.d (7.5 um from pad to EdgeSeal)
puts the bond pad at 44 um. The core ring is 2 um from the I/O cells
(TM2.b), its two 5 um rings are 2 um apart (TM2.b) and it lies 1 um outside
the core. The core now starts on the site grid at 309.12 um.

A first try with 1 um between the I/O cells and the ring lost the west side of
the VDD ring without a message, because the I/O cells' TopMetal1 obstruction
reaches their inner edge. The floorplan check now holds each net's ring to
all four sides, its width and its distance from the I/O cells. On that layout
it reported::

  FAULT: VDD ring on TopMetal1 lies within 2.00 um of the I/O cells
  FAULT: VDD ring has no segment along the whole west side of the core

Results
-------

The netlist of build/flow2 was placed at die 2,819 um (core 2,200.32 x
2,196.18 um, the core of run place-2920-h), with the committed scan scripts.

=============================  ================  ================
figure                         place-2920-h      die-ring
=============================  ================  ================
outside the core, each side    360 um            309 um
die side                       2,920 um          2,819 um
die area                       8.53 mm2          7.95 mm2
utilization (placed cells)     64.4%             64.3%
placed WNS                     0.00 ns           -0.43 ns
placed TNS                     0.00 ns           -2.27 ns
global route overflow          0                 0
floorplan check                PASS              PASS
=============================  ================  ================

The nine failing endpoints are address pins of the frame-buffer macros FB2
and FB3 (7.23 ns against 6.79 ns). The ring leaves the core as it was, so
this is the spread between placements. A placement at 2,817 um with 1 um to the
I/O cells gave -0.17 ns and -0.27 ns, on two tracker registers.

The ring alone (seal ring, pads, fillers, corners, bond pads, core ring and the
power grid without standard cells) was written to GDS and cut into three
clips of about 460 x 540 um: the south-west corner, the west side at the VDD
pad and the south side at ``core_clk``. Each went through the kit's
``run_drc.py`` in flat mode with the tables that the ring touches (sealring,
pad, passiv, metal1, metaln, via1, vian, topvia1, topvia2, topmetal1,
topmetal2, metalslits), recommended rules included. Markers within 1 um of a
clip's edge come from shapes the clip cuts (Seal.n, M1.a, V1.a to V4.c) and
were set aside. Inside the clips only Pad.fR remains, 3 to 7 um into the I/O
cell behind each bond pad:

=========  ==============  =================
clip       inside          Pad.fR
=========  ==============  =================
corner     0               0 (no pad)
west side  40              40 (VDD pad)
south      16              16 (``core_clk``)
=========  ==============  =================

Pad.fR is a recommended rule on the joint between the kit's bond pad and I/O
cell, which this change does not move. The whole sign-off DRC of build/flow2
reports it in the same places.

The ring's current is an estimate. About 210 mA a rail at full load, shared by
four supply pads, gives at most 57 mA into the ring at one pad with the final
drop. A 5 um ring carries 75 mA on TopMetal1 and 80 mA on TopMetal2, so 76%
and 71% of the limits if all of a pad's current runs one way.

Not checked
-----------

Sign-off's IR analysis and ``grid-em`` feed the grid at its TopMetal2 pins,
so neither sees the ring. The static drop along a 5 um ring was not solved,
and no routed layout at 2,819 um was built. Density rules were left out of the
clip check. Pad.dR (25 um to EdgeSeal for wedge bonding) is no longer met.
