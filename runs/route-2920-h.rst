Clock trunks on Metal4 and Metal5
=================================

On placement g the extracted insertion delay of ``core_clk`` at the slow
corner was 4.18 ns (run route-2920-g), over the specification's 3.5 ns. The
input pad took 1.27 ns of it and the tree 2.91 ns.

Cause
-----

The tree builder prices a trunk by the layers on which it will be routed. With
clocks on Metal2 to Metal5 the long nets from the root gates at the south
centre to the rows went on Metal2 and Metal3, whose resistance per micron is
two to four times that of Metal4 and Metal5. The gated interface clock to GCC
bank 0 passed 12 buffers after the pad:

::

   0.18    7.63 ^ u_pad_core_clk.u_cell/p2c (sg13g2_IOPadIn)
   0.19    8.54 ^ u_core/u_gate_if.u_cell/GCLK (sg13g2_slgcp_1)
   0.24    9.91 ^ clkbuf_7_7__f_u_core__0954_/X (sg13g2_buf_16)
   0.29   10.21 ^ clkbuf_leaf_4_u_core__0954_/X (sg13g2_buf_8)

Fix
---

The tree was built again on placement h with other settings, and its own
estimate of the insertion delay (from the pad, on placement wires) compared:

=====================================================  ====================
settings                                               insertion estimate
=====================================================  ====================
as before (clock trunks on Metal2 to Metal5)           3.08 to 3.15 ns
buffers 500 um apart at most                           3.47 to 3.51 ns
root buf_16, tree of buf_4, buf_8 and buf_16           2.88 to 2.96 ns
the same with a non-default rule on every level        2.88 to 2.96 ns
root buf_16, tree of buf_8 and buf_16                  2.52 to 2.66 ns
clock trunks on Metal4 and Metal5                      2.05 to 2.12 ns
the same with root buf_16 and buf_4 to buf_16          2.17 to 2.26 ns
=====================================================  ====================

The stages from ``flow/cts.tcl`` on now route clock trunks on Metal4 and
Metal5 (``set_routing_layers -clock``); leaf nets stay on the signal layers.
The tree kept its builder's own cells.

Results
-------

Placement h (run place-2920-h), four scenes, 5% derates, hold margin 0.1 ns at
the SRAMs and 0.03 ns elsewhere:

=====================  ==========  ==========  ==========  ==========
figure                 tree        global      detailed    ECO
=====================  ==========  ==========  ==========  ==========
setup WNS, slow (ns)   -0.080      +0.095      -0.118      +0.024
setup TNS, slow (ns)   -0.817      0           -0.121      0
hold WNS, slow (ns)    0.142       0.243       0.197       0.225
hold WNS, fast (ns)    0.048       0.069       0.075       0.089
shift, worst (ns)      3.974       3.767       3.908       3.908
router violations                              0           0
antenna violations                 0           0           0
=====================  ==========  ==========  ==========  ==========

The tree has 2,956 buffers in 13 levels for 18,139 sinks. Global routing
left no overflow. (An earlier reading of two overflowing edges here came from
a report left by the run before: the router writes its congestion report only
where it overflows, so the stage now deletes the old one first.) The ECO
resized two cells and added 31 hold buffers, and routed 73 nets again in one
round. Cell area is 2.152 mm2. The same stages run by ``make`` from a clean
folder gave the same figures up to detailed routing.

The clock report (``make clock-report``) on the final database, extracted
wires:

=========  ==========  ===========  ============  ==========  ==================
corner     insertion   of it, pad   of it, tree   skew        worst SRAM to read
=========  ==========  ===========  ============  ==========  ==================
slow       3.295 ns    1.297 ns     1.998 ns      0.246 ns    0.063 ns
typical    2.135 ns    0.826 ns     1.308 ns      0.149 ns    0.065 ns
fast       1.471 ns    0.527 ns     0.944 ns      0.141 ns    0.069 ns
=========  ==========  ===========  ============  ==========  ==================

``tdm_bclk`` reached 2.27 ns and ``ring_clk`` 2.48 ns at the slow corner. Run
with a limit of 3.0 ns, the report failed as it should:

::

   FAIL core_clk: insertion 3.295 ns over 3.00 ns at u_core/u_grid/u_delay_table.hold_data[63]$_DFFE_PP_/CLK
   make: *** [flow/back_end.mk:50: clock-report-slow] Error 1
