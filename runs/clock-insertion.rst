Clock insertion from the core_clk pad
=====================================

On the layout that make built at die 2,920 um (build flow2) the clock report
gave a ``core_clk`` insertion delay of 4.04 ns at the slow corner, over the
specification's 3.5 ns, while sign-off's own timing of the same layout saw a
mean clock latency of 2.2 ns. Of the 4.04 ns the pad took 1.30 ns and the tree
2.74 ns.

Pad net
-------

The port net ``core_clk`` joins the bond pad to the pad cell by abutment and
carries no wire in the DEF. The report's extraction still wrote 1.62 pF on it,
1.52 pF of that on the node of the pad cell's ``pad`` pin, which is a stack of
70 x 3 um shapes. With the pin's Liberty capacitance (0.22 pF) the port's
driving cell (sg13g2_buf_8) saw 1.85 pF, and the pad's delay at the slow corner
rose from 0.37 ns to 1.30 ns. Sign-off's extraction writes no parasitics for
the 27 nets without wires, so these keep their pin loads:

==========================================  ===================  ===================
net                                         report's extraction  sign-off's extraction
==========================================  ===================  ===================
``core_clk`` (bond pad to pad cell), wire   1.620 pF             none
``core_clk``, with the pad pin              1.84 pF              0.19 to 0.24 pF
``_04_`` (pad cell ``p2c`` to first cell)   0.088 pF             0.097 pF
==========================================  ===================  ===================

Sign-off's reading is the right one. The pad cell's input capacitance is
characterized in its Liberty pin, and its pin shapes are 210 um2 a layer,
which cannot hold 1.5 pF. Both use the same extraction rules file, and the net
from the pad's core-side pin is about 0.09 pF in either. The report's
extraction now writes only nets with wires (``scripts/clock_report.tcl``). With
sign-off's parasitics read in, the same layout gives 3.34 ns with the pad at
0.38 ns.

Tree
----

The root clock gates stand in band A, which rows 1 and 2 enclose on the west,
south and north, so every trunk first runs about 700 um east to the end of the
rows and then north. The tree builder placed repeaters at its default spacing
along that way. The slowest path to the spectrum store passed 11 buffers
after its gate (16 levels in the tree) and went north to y = 1,739 um
before turning back south to the macro at y = 1,334 um:

::

   0.223    0.375 ^ u_pad_core_clk.u_cell/p2c (sg13g2_IOPadIn)
   0.164    0.757 ^ u_core/u_gate_if.u_cell/GCLK (sg13g2_slgcp_1)
   0.185    1.737 ^ clkbuf_4_0_0_u_core__0953_/X (sg13g2_buf_16)
   0.263    2.642 ^ clkbuf_7_0_0_u_core__0953_/X (sg13g2_buf_8)
   0.157    3.334 ^ clkbuf_leaf_10_u_core__0953_/X (sg13g2_buf_1)

The tree was built again on a copy of flow2's detailed placement, settings
alone changed, and read by the clock report on placement wires:

============================================================  =========  ========
settings                                                      insertion  skew
============================================================  =========  ========
as before                                                     2.924 ns   0.045 ns
root buf_16, buf_4 to buf_16, repeaters 600 um apart at most  3.216 ns   0.066 ns
root buf_16, buf_4 to buf_16, 1,000 um                        2.721 ns   0.141 ns
default cells, 1,000 um                                       2.802 ns   0.086 ns
root buf_16, buf_4 to buf_16, 1,500 um                        2.556 ns   0.099 ns
root buf_16, buf_8 and buf_16, 1,000 um                       2.662 ns   0.092 ns
root buf_16, buf_8 and buf_16, 2,000 um                       2.649 ns   0.085 ns
============================================================  =========  ========

The flow now builds the tree with a buf_16 root, buf_4 to buf_16 and
repeaters up to 1,500 um apart (``flow/settings.tcl``, ``flow/cts.tcl``). The
tree has 2,810 buffers in 11 levels, against 3,031 in 16.

Results
-------

Clock tree, global and detailed routing were run on the copy (build
h_clock), and the clock report on the routed database with the corrected
extraction:

=======  =================  ================  ============  ===========
corner   insertion, before  insertion, after  skew, before  skew, after
=======  =================  ================  ============  ===========
slow     3.110 ns           2.525 ns          0.438 ns      0.313 ns
typical  2.061 ns           1.700 ns          0.334 ns      0.239 ns
fast     1.442 ns           1.210 ns          0.272 ns      0.200 ns
=======  =================  ================  ============  ===========

"Before" is flow2's final database. With the former extraction the routed
copy reads 3.459 ns at the slow corner, so the tree alone passes by 0.04 ns,
and flow2 reads 4.04 ns. After detailed routing the slow setup WNS is
+0.134 ns (flow2 at the same stage: -0.756 ns), hold +0.048 ns at the fast
corner, with no overflow and no router violations. The SRAM read skew is at
most 0.173 ns (flow2: 0.256 ns at spectrum-store macro 0).

Open
----

The report still fails on the routed copy. Antenna repair put a diode
(``ANTENNA_8``) on a macro's read-data net, and the report takes its pin for a
read register without a clock. The ECO rounds, the final stage and sign-off
were not run on the new tree. The root gates stay in band A, and a floorplan
that gives them an exit north through the rows would shorten the tree
further. The settings were tried only on flow2's placement, not on the smaller
die.
