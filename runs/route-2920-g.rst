Clock tree, routing and ECO on placements c and g
=================================================

The back end (``make cts route eco``) first ran on the placements of runs
place-2920-c and place-2920-g. Both were timed in four scenes (``func`` and
``shift``, each at the slow and the fast corner) with 5% derates, and repaired
for hold with 0.1 ns in hand at the SRAM inputs and 0.03 ns elsewhere.

Placement c
-----------

The tree of ``core_clk`` (18,139 sinks, 2,998 buffers) was balanced to 86 ps.
After the tree, setup missed by 0.29 ns on the frame-buffer read registers,
which stand away from their macros, behind four inverters:

::

   u_core/u_frame_buffer/g_macro[2].u_sram.u_macro/A_DOUT[23]   5.62   8.25
   u_core/u_frame_buffer/rebuffer26431/Y (sg13g2_inv_8)          0.08   8.73
                                                                       -0.30   slack (VIOLATED)

On global routes the worst path went from lane 0's ``sample`` register, placed
north of the spectrum rows, to its loads south of them through one
``sg13g2_buf_1`` driving 0.35 pF (1.4 ns). The wire goes round the row ends,
because the macros block Metal1 to Metal4. Detailed routing left no violation,
but setup on extracted wires fell to -2.06 ns. The ECO stage took it to
-1.23 ns and left one short and eight antenna violations on nets that it had
routed again. The ECO now repeats antenna repair and routing while either
remains (at most four rounds).

Placement g
-----------

With the lanes held to their bands (run place-2920-g), the same stages gave:

=====================  ==========  ==========  ==========  ==========
figure                 tree        global      detailed    ECO
=====================  ==========  ==========  ==========  ==========
setup WNS, slow (ns)   +0.042      +0.041      -0.142      +0.005
setup TNS, slow (ns)   0           0           -0.142      0
hold WNS, slow (ns)    0.127       0.107       0.207       0.266
hold WNS, fast (ns)    0.060       0.023       0.067       0.075
router violations                              0           0
antenna violations                 0           0           0
=====================  ==========  ==========  ==========  ==========

The ECO resized or added 154 cells and routed 272 nets again in one round.
Global routing overflowed by one track on three gcell edges at the east end
of band A (delay-table read data), which the stage's check stops on; detailed
routing was run by hand past it.

The clock report on the ECO's database failed the insertion limit at the slow
corner:

::

   core_clk   18138 pins  insertion  4.177 ns  earliest  3.871 ns  skew  0.306 ns
             through the pad  1.270 ns, the tree  2.908 ns
   FAIL core_clk: insertion 4.177 ns over 3.50 ns

The tree builder had estimated 2.85 to 2.92 ns from the pad on placement
wires. Its trunks were routed on Metal2 and Metal3 between the gates at the
south centre and the rows, through 12 stages of about 0.2 ns each. The input
pad alone takes 1.27 ns. See run route-2920-h for the fix.

Not run here: sign-off, and the clock report at the typical corner.
