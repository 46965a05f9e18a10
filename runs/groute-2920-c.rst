Global-route capacity on the 2,920 um die
=========================================

The first clock tree and global route ran on the placement of run
place-2920-c. Routing capacity was held back on the signal layers, as is usual
to shorten detailed routing (0.65 on Metal2, 0.5 on Metal3, 0.15 above). The
global route then overflowed on 4,477 gcell edges, almost all in the strip
between the core ring and the west ends of the macro rows (x from 300 to
430 um), over the whole height of the core:

::

   Metal2         571946        171875           30.05%             0 / 10 / 10523
   Metal4        1378052        307403           22.31%             0 /  4 / 2970
   [INFO GRT-9011] Tightest area (352.8, 2268.0) (378.0, 2293.2) um: 137% of what detailed routing can fill

Cause
-----

The macro rows start at the west edge of the core, and the macros block
Metal1 to Metal4. Every north-south wire west of the east column (the frame
buffer's writes and reads, the snapshot, the lanes' wires beyond their bands)
runs through that strip, on Metal2 and Metal4 only. It has room for these
wires when the router may use all of its tracks, and for nothing more.

Fix
---

The same placement and tree were routed globally with each set of adjustments
(the overflow before repair, in gcell edges, and the setup slack on the global
routes at the slow corner, before repair):

============================  ==============  ==========
Metal2 / Metal3 / above       overflow        setup ns
============================  ==============  ==========
0.65 / 0.5 / 0.15             4,350           not read
0.3 / 0.3 / 0.3               2,657           -3.52
0.4 / 0.3 / 0.15              1,628           -2.30
0.3 / 0.15 / 0                1,257           -3.61
0.2 / 0.2 / 0.1               1,362           -2.58
0.2 / 0.1 / 0                 1,098           -3.26
0.1 / 0.1 / 0.05              1,322           -2.53
0 / 0 / 0                     1               -1.96
============================  ==============  ==========

A region adjustment of 0 over the strip, with 0.3 / 0.2 / 0.1 elsewhere, still
overflowed on 2,003 edges. The global route therefore keeps no capacity back
(``flow/global_route.tcl``). Detailed routing of this placement then took under
three minutes on eight threads, with no violation left, so the usual reason
for the adjustments does not arise here.

A second global route from scratch after the repairs, in place of the
incremental update, gave 21 overflowing edges and -3.25 ns, against 3 edges
and -1.39 ns incrementally, so the repairs are routed incrementally.

The overflow that remains after the repairs is counted in two kinds. Edges of
no capacity lie at a macro's pin edge, where a net reaches its pins over the
macro's own obstruction; the detailed router resolves them (none of the runs
since left a marker there). Any other overflow stops the stage.

Not checked: whether a channel west of the rows would allow the adjustments
again. That is a change of the floorplan.
