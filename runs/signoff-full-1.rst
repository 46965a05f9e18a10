Whole sign-off run on the routed placement h
============================================

The first whole ``signoff run signoff/arnprior.toml`` was made on the routed
layout of run signoff-2920-h-2 (placement h, two ECO rounds), copied with its
synthesized netlist into a folder of its own and named with
``-D layout=...``. The configuration was that of commit cb1b38c. Every check
ran, in both modes and at the three corners.

Results
-------

::

   PASS  bench        13 of 13 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  rtl          5 of 6 items passed
         fail registers: 88 of 18589 registers' next states differ from the RTL:
         u_core.u_transform.g_lane[0].u_lane.u_normalizer.cflip[2], ...
   FAIL  crossings    10 of 12 items passed
         fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
         fail static/scan_in*: scan_in*: matches no crossing that an earlier entry has not taken
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       19 of 19 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   FAIL  routing      5 of 6 items passed
         fail top_layer: 27 nets above Metal5: core_clk on TopMetal2 at 1328.000 105.000 um, ...
   PASS  lvs          27 of 27 items passed
   FAIL  drc          3 of 10 items passed
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
         fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
         fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
         fail rule/M2Fil.h: 16 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...'
         note: not counted: 574 markers inside black boxes, where a bond pad meets its I/O cell
   FAIL  goals        2 of 3 items passed
         fail die_area_um2: 8.5264e+06 (at most 7e+06)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for arnprior
   figures: ... die_area_um2=8.5264e+06 core_area_um2=4.8312e+06 cell_area_um2=2.1547e+06
   power_mw=249.21 setup_slack_ns=0.030539 hold_slack_ns=0.1292
   SIGNOFF FAIL arnprior (not signed off): 24 passed; failed: rtl, crossings, routing, drc, goals, record

The run took 2 hours 37 minutes on 8 cores, most of it in the DRC decks with
the extra rules. Every deck but the density deck found no marker.

Causes and fixes
----------------

``rtl``: synthesis joins registers that are equal from reset in the lanes'
normalizer flag pipeline (``flip4``, ``zero4`` and the ``cflip`` and ``czero``
chains) and in the grid halves' word stage, so 88 registers pair wrongly and
16 have no partner. The equivalence proof of the synthesized netlist against
the RTL with free registers (``make equiv-synth``) passes. Listing the two
units under ``[[retimed]]`` was tried (run signoff-fix-1): the check then
stops, because its random cycles from reset never start a hop, so nothing
behind those registers moves. The entry was taken out again and the item
stays open until the RTL stops holding the same value in two registers.

``crossings``: the entry for ``rst_n`` in shift mode and the entry for
``scan_in`` match nothing, because shift mode is not searched and the scan
inputs reach no register with ``scan_en`` low. Both entries were removed
(commit ac54eec).

``routing``: the 27 signal ports were placed on the bond pads on TopMetal2,
above the top signal layer. The final stage now puts them on the bond pads'
Metal5, which the pad cell also covers. A routing check on a copy of this
layout with the ports moved passed 6 of 6 items.

``drc``: the GDS had the kit's metal fill only. The flow now draws its own
tiled fill of Activ, GatPoly and every metal (``flow/fill.py``); the kit's
density deck finds no marker on a copy of this GDS with it. No sign-off DRC
has run on a GDS with the new fill.

``record``: ``runs/signoff.csv`` was first written from this layout with
``--record`` on the placement, goals and slack checks.

``goals``: the die of 8.53 mm2 follows from 61% utilization of the measured
cell area and stays open (see the floorplan chapter).
