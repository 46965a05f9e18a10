Final revision placed in the base outline
=========================================

Runs place-dual-a to place-dual-c placed and routed the final revision
(``TALKERS`` = 2, 109,502 cells at synthesis) on the settled die of
2,782 um, with the pad order, macro rows, power grid and clock structure of
the base. Only the placement regions differ, in ``flow/regions_dual.tcl``.

Cause
-----

The first table for the final revision put the second tracker and the track
assignment into the grid region, and global placement stopped:

::

   [INFO GPL-0019] Utilization:                    96.623 %     (top-level)
   [INFO GPL-0019] Utilization:                   143.101 %     (grid)
   [ERROR GPL-0301] Utilization 143.101 % exceeds 100% in region grid.

The grid region (east of rows 1 and 2, 83,100 um2 of rows) now holds
0.111 mm2 of cells against 0.054 mm2 in the base. The azimuth entries
(``u_engine.g_dual``) are 0.030 mm2 of registers, and their logic adds about
0.025 mm2 of cells that synthesis flattened into the grid with no name of
their own, so the new logic can only move with the whole engine. The ring
region would have been at 85% as well, with the register file's second
report (``g_second``, 0.009 mm2), and the cells of no region (sequencer,
snapshot, first tracker, core glue, which grew by 0.007 mm2) at 97%.

Fix
---

=========  ==========================================  ==============================  ============
region     area                                        cells added or moved            utilization
=========  ==========================================  ==============================  ============
grid       east of rows 1 and 2, east of row 3         none, all of the grid engine    79.4%
           beyond 380 um (134,800 um2)                 with its azimuth entries
lane 0     lane 0 band, east of row 3 up to 380 um,    none                            79.2%
           east of row 4 from 250 to 320 um
lane 1     lane 1 band, east of row 5 from 250 to      none                            75.0%
           320 um, east of row 6
spine      as the base                                 none                            62.7%
south      band A                                      delay-table word and select     63.9%
                                                       registers
north      band B                                      second report of the register   27.8%
                                                       file
ring       as the base                                 none                            74.1%
top-level  east of rows 4 and 5 beyond 320 um          both trackers, track            79.6%
           (65,100 um2)                                assignment
=========  ==========================================  ==============================  ============

The grid column continues north beside row 3 at the same x, taken from the
east end of lane 0's share, so the engine, its entries and the delay-table and
GCC ports stay together in the south-east. The lanes give up 80 um each beside
rows 4 and 5, where the tracking chain stays between the engine and the
register file as in the base.

Run place-dual-a had the trackers and the track assignment in band B beside
the register file, and the delay-table write registers in band A as well. It
routed at +0.042 ns, but placement ended at -0.12 ns on the frame-buffer
address from the snapshot, and the assignment's logic, which synthesis
flattened into the core glue, stayed in the east column while its registers
went north. Run place-dual-b (placement only, write registers back in the grid)
showed that path at -0.09 ns, from ``u_engine.best_point[1]`` to
``u_track_assign.given[1]``. Run place-dual-c is the table above.

Results
-------

::

   wns max 0.00
   tns max 0.00
   func_slow   setup    0.116  tns     0.000  hold    0.115
   func_fast   setup    3.708  tns     0.000  hold    0.037
   global route overflow: 0 gcell edges, 5 more at macro pins
   router violations: 0

=============================  ==============  ==============  ==============  ==============
figure                         base (flow3)    first table     place-dual-a    place-dual-c
=============================  ==============  ==============  ==============  ==============
fullest region at placement    82.0%           143.1% (grid)   78.6%           79.6%
placed setup WNS / TNS         -0.03 / -0.03   stopped         -0.12 / -0.43   0.00 / 0.00
clock tree setup WNS           0.015                           -0.095          -0.002
routed setup WNS / TNS         0.121 / 0.00                    0.042 / 0.00    0.116 / 0.00
routed hold, slow / fast       0.124 / 0.036                   0.156 / 0.037   0.115 / 0.037
global route overflow          0                               0 (12 at        0 (5 at
                                                               macro pins)     macro pins)
router violations              0                               0               0
placed cells                   1.951 mm2                       2.043 mm2       2.038 mm2
                               (63.6%)                         (66.6%)         (66.5%)
routed cells                   2.031 mm2                       2.134 mm2       2.115 mm2
=============================  ==============  ==============  ==============  ==============

Routed figures are after detailed routing on the router's own extraction, at
the slow and fast corners. Utilization is over the core less the macros
(3.066 mm2). The remaining design-rule entries are the same 46 slews at the
input pads as in the base.

The macro-pin overflow is on the read-data nets of DT0 and DT1 at the pin
edges of rows 1 and 2, near the delay-table word registers now in band A, and
detailed routing cleared it. The floorplan check fails on the placed
utilization, 66.5% against 66.0%, because it applies the base's limit to the
final revision as well, where the Floorplan chapter gives 69%.

Not run: ECO rounds, sign-off extraction and timing, the shift simulation and
equivalence for this layout.
