Placement held to the bands
===========================

Runs place-2920-d to place-2920-h took the placement of the later RTL from
-1.42 ns to a met setup check at the slow corner, with no global-route
overflow. All ran on the 2,920 um die with scan flip-flops, the five root
clock gates, 5% derates and 0.2 ns of setup uncertainty, with ideal clocks.

Cause
-----

In run place-2920-c the worst path ran inside lane 1's unit normalizer, from
``use_right2`` to ``y3``, through small cells driving long wires:

::

   1  0.11  1.62  1.50  3.10 ^ u_core/u_transform/g_lane[1].u_lane/remap25733/Y (sg13g2_o21ai_1)
   1  0.11  0.68  0.96  4.06 v u_core/u_transform/g_lane[1].u_lane/remap25734/Y (sg13g2_inv_2)
   3  0.13  0.83  0.91  6.84 ^ u_core/u_transform/g_lane[1].u_lane/rebuffer12227/Y (sg13g2_inv_1)
                                 -1.42   slack (VIOLATED)

The placer spreads cells to an even density, and the lanes (0.8 mm2 each) do
not fit their bands at that density. Lane 0 had about 6,500 cells in band A
and 8,800 in lane 1's band, and lane 1 about 5,900 north of row 7. The
normalizer of lane 1 had 444 of its 695 cells north of rows 6 and 7. The macros block
Metal1 to Metal4 and Metal5 runs only east and west, so every wire from a lane
to a cell beyond its rows goes round the row ends. The placer counts the
straight distance. All 22 overflowing edges lay west of the core beside rows 6
and 7, on nets of that normalizer:

::

   srcs: ... net:u_core/u_transform/g_lane\[1\].u_lane/u_normalizer.x2\[15\] ...
   comment: capacity:30 usage:31 congestion:1
   bbox = (327.6000, 2173.5000) - (333.9000, 2179.8000) on Layer -

Separately, the path from ``rst_n`` to the reset pins ran through the gates
that synthesis chose for the ``test_mode`` bypass of the reset synchronizer,
so the asynchronous reset was timed through the sequencer to every lane
register (0.16 ns of slack).

Fix
---

Global placement now holds each large unit in a region: the band between the
rows whose pins face it, and parts of the east column beside those rows
(``place_regions`` in the flow settings). The regions are removed after global
placement, because repair buffers and the clock tree join no region and would
be kept out of them. For the same reason the placer adds no buffers of its own
while the regions stand. Detailed placement then repairs on placement wires as
before.

======  ==============================================  ===============================================
region  area                                            cells
======  ==============================================  ===============================================
lane_0  lane 0 band, east of rows 3 and 4               lane 0, read registers of spectrum macros 0, 1
lane_1  lane 1 band, east of rows 5 and 6               lane 1, read registers of spectrum macros 2, 3
spine   first 250 um east of rows 4 and 5               rest of the transform (spectrum fan-out, control)
south   band A                                          sample writer, TDM receiver, grid half 0, wrappers
                                                        of macros in rows 1 and 2
north   band B                                          grid half 1, wrappers of macros in rows 7 and 8
ring    east of rows 7 and 8                            register file, ring node
grid    east of rows 1 and 2                            rest of the grid (engine, delay-table and GCC ports)
======  ==============================================  ===============================================

The east column beside rows 4 and 5 beyond 400 um holds the cells of no region
(sequencer, snapshot, tracker, core glue). Each region came from a failure of
the run before it:

* place-2920-d (netlist of place-2920-c) held only the lanes. The spectrum
  fan-out registers were pushed into bands A and B, and the 1,100 nets between
  them and the lanes went round the rows, partly through the pad ring: 12,777
  overflowing edges.
* place-2920-e added the spine. The sample writer, pulled towards the
  frame-buffer macros at both ends of the core, was split between bands A
  and B, and its squares missed by 1.00 ns.
* place-2920-f held bands A and B. 87 edges overflowed in band B, where the
  register file had been placed between the macro pins.
* place-2920-g moved the register file and ring node to the north-east
  column. The delay-table read multiplexer, of no region, was spread along
  long wires (-1.06 ns).
* place-2920-h placed the rest of the grid in the south-east column.

The reset synchronizer's bypass is now the kit's ``sg13g2_mux2_1``, kept from
resizing and rebuilding in placement, so case analysis on ``test_mode`` cuts
``rst_n`` from the reset pins. The worst asynchronous check now starts at the
synchronizer (0.82 ns of slack).

Results
-------

::

   wns max -0.00
   tns max -0.00
   u_core/u_transform/g_lane[0].u_lane/u_fft.u_rotate_32.high_re[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)    5.94    5.95    0.00 (VIOLATED)
   Total          7233999       1253180           17.32%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (945.0, 453.6) (970.2, 478.8) um: 125% of what detailed routing can fill; 2.0% of the die is above 100%.

==================  ===============  ===============
figure              place-2920-c     place-2920-h
==================  ===============  ===============
setup WNS           -1.42 ns         -0.00 ns
setup TNS           -17.13 ns        -0.00 ns
hold WNS            -0.65 ns         -0.64 ns
cell area           2.072 mm2        2.074 mm2
global route        22 overflow      0 overflow
max displacement    188.8 um         120.0 um
==================  ===============  ===============

Seed 2 gave the same figures (0.00 ns, no overflow). The remaining paths at
zero slack are the lanes' FFT rotators and CORDIC steps, which setup repair
leaves at its target. The lanes fill 75.6% of their regions in global
placement, against 25% to 69% elsewhere.

The picture ``runs/place-2920-h.png`` shows the cells by unit: lane 0 blue,
lane 1 green, spine orange, grid red, register file and ring node purple, the
rest grey.

The sustained bench run passes with the new reset synchronizer. Not run: clock
tree, routing, timing in ``shift``, and hold with propagated clocks.
