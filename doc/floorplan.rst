Floorplan
=========

The chip is one flat level inside a ring of the kit's I/O cells. Twenty SRAM
macros stand in eight rows across the core, each row with its pins toward a
band of logic, and the standard cells fill the four bands and the column east
of the rows. The numbers below are those of the flow settings
(``flow/settings.tcl``, ``flow/macros.tcl``) and of the runs named beside them
(``runs/``).

Die and pad ring
----------------

The die side is set by ``DIE_SIZE`` in the Makefile. Each side loses 320 um to
the pad ring (seal-ring offset 70 um, bond pad 70 um, I/O cell 180 um) and
40 um to the core power ring, so the core is the die side less 720 um, rounded
down to the site (0.48 um) and row (3.78 um) grid. The core starts at x = 360 um
and y = 362.88 um, the first row line above 360 um.

==================  ==============  ==============
figure              trial           as built
==================  ==============  ==============
die side            2,640 um        2,920 um
die area            6.97 mm2        8.53 mm2
core                1,920 x 1,920   2,199.84 x 2,196.18 um
core area           3.69 mm2        4.83 mm2
macros              1.612 mm2       1.612 mm2
core less macros    2.075 mm2       3.219 mm2
==================  ==============  ==============

The trial die does not hold the first synthesis (run trial-2640), and the die
as built exceeds the 7 mm2 of the requirements. See Utilization.

Pads are placed evenly along each side, in the order of the pad table in
``flow/settings.tcl``, with corner cells, I/O fillers and a bond pad on every
pad cell. Signal pads are found by the port on their pad pin, supply pads by
their kind and the side in their instance name.

========  ==================================================================
side      pads, in order
========  ==================================================================
north     IOVDD, VDD, ``scan_en``, ``test_mode``, ``scan_in[i]`` and
          ``scan_out[i]`` in pairs for i = 0 to 7, VSS, IOVSS (22 pads)
east      IOVDD, VDD, ``ring_in``, ``ring_out``, ``report_ready``, VSS, IOVSS
south     IOVDD, VDD, ``tdm_bclk``, ``core_clk``, ``ring_clk``, ``rst_n``,
          VSS, IOVSS
west      IOVDD, VDD, ``tdm_data``, ``tdm_fsync``, VSS, IOVSS
========  ==================================================================

``core_clk`` is the middle pad of the south side, under the clock root.

Macro rows
----------

Rows are filled from the west core edge, so the frame-buffer macros stand at the
west ends of their rows near the TDM pads. Macros in a row are 4.8 um apart.
Rows 1 and 8 lie on the core edges, and rows 2 and 3, 4 and 5, 6 and 7 stand
back to back. An MX row has its pins on its north edge, an R0 row on its south
edge.

===  ===========  ===========  ============================================  ========  =========
row  orientation  pins toward  macros, west to east                          width     y (2,920)
===  ===========  ===========  ============================================  ========  =========
1    MX           band A       FB0 (256x48), DT0 (256x64), GCC0 (256x32)     1,807.7   362.88
2    R0           band A       FB1, DT1, GCC1                                1,807.7   616.14
3    MX           lane 0       DL0a, DL0b (2P 256x32)                        1,410.8   740.88
4    R0           lane 0       SS0, SS1 (256x64)                             1,574.1   1,334.34
5    MX           lane 1       SS2, SS3                                      1,574.1   1,459.08
6    R0           lane 1       DL1a, DL1b                                    1,410.8   2,033.64
7    MX           band B       FB2, DT2, GCC2                                1,807.7   2,177.28
8    R0           band B       FB3, DT3, GCC3                                1,807.7   2,438.10
===  ===========  ===========  ============================================  ========  =========

The floorplan script finds each macro by its master and by the path of its
wrapper: the frame buffer (``frame_buffer``), the spectrum store (the
transform's ``u_store``), the delay table (``delay_table``), the GCC banks
(``gcc``) and the delay lines (``lane`` with the lane number, then by name). A
macro that the row table does not place stops the flow.

Bands and channels
------------------

The height that the rows leave (core height less 986.62 um of macros and three
back-to-back gaps) is shared among the four bands by weights from the first
synthesis's area per unit. The lanes hold 81% of the cell area, so each lane
band has weight 1.0 and bands A and B (grid halves, delay-table and GCC ports,
sample writer, register file) 0.3. A weight under 0.3 would leave band A
narrower than the 100 um that the pins of six macros need.

=========  =======================================  ==================
band       between                                  height (2,920)
=========  =======================================  ==================
A          rows 1 and 2                             134.5 um
lane 0     rows 3 and 4                             456.5 um
lane 1     rows 5 and 6                             455.8 um
B          rows 7 and 8                             142.0 um
=========  =======================================  ==================

East of the rows a column of logic joins all bands: 392 um wide beside rows 1,
2, 7 and 8, 626 um beside rows 4 and 5 and 789 um beside rows 3 and 6. Signals
between bands run there, since the macros block Metal1 to Metal4 and Metal5
runs only east and west.

Halos
-----

No cell row lies within 10.08 um east or west or 18.9 um north or south of a
macro (``cut_rows``), so every pin edge has an 18.9 um channel free of cells,
and the back-to-back gaps (about 6 um) hold no rows.

Clock root
----------

The five clock gates are fixed in band A, one row above the row-1 halo, in a
row starting at the ``core_clk`` pad's x, 19.2 um apart.

Placement regions
-----------------

At an even density the lanes do not fit their bands and spill across the macro
rows, and every wire between the two sides then runs round a row end, which
the placer does not see (runs place-2920-c and place-2920-d). Global placement
therefore holds each large unit in a region: its band and a share of the east
column beside it (``place_regions`` in ``flow/settings.tcl``). The regions are
removed after global placement, so that repair and clock-tree buffers, which
join no region, are placed freely.

=========  ==================================================================
region     cells
=========  ==================================================================
lane 0     lane 0, the spectrum-store read registers of macros 0 and 1
lane 1     lane 1, the spectrum-store read registers of macros 2 and 3
spine      the rest of the transform, in the east column beside rows 4 and 5
south      sample writer, TDM receiver, grid half 0 and the read registers
           of the band-A macros
north      grid half 1 and the read registers of the band-B macros
=========  ==================================================================

The register file and ring node sit in the north-east column near the ring
pads, and the grid engine in the south-east column (run place-2920-h).

Power grid
----------

=================  =========  ===========  ===========  ===============================
layer              direction  width        pitch        use
=================  =========  ===========  ===========  ===============================
Metal1             east-west  0.44 um      3.78 um      rails on every cell row
Metal5             east-west  2.0 um       14 um        straps over every SRAM, across
                                                        its Metal4 pins VDD!, VDDARRAY!
                                                        and VSS!
TopMetal1          north      4.0 um       75.6 um      core stripes
TopMetal2          east-west  4.0 um       75.6 um      core stripes
TopMetal1/2 ring   both       10.0 um      4 um apart   core ring, 6 um outside the
                                                        core, joined to the supply pads
=================  =========  ===========  ===========  ===============================

Metal5 straps lie only over the macros, so Metal5 stays free for signals in the
bands. Static IR drop and current density are not yet analysed.

Utilization
-----------

Utilization is the standard-cell area of the scan-inserted netlist, before
placement buffering, over the core area less the macro footprints. The first
synthesis (run synth-first) has 1.703 mm2 of cells, and the scan swap adds
14.5 um2 to each of 18,306 registers, 0.266 mm2, for 1.969 mm2.

==============================  ===========  ==================
figure                          trial        as built
==============================  ===========  ==================
core less macros                2.075 mm2    3.219 mm2
cells at 61%                    1.266 mm2    1.964 mm2
scan-inserted cells             1.969 mm2    1.969 mm2
utilization                     94.9%        61.2%
placed cells, place-2920-b      (none)       2.048 mm2 (63.6%)
==============================  ===========  ==================

The die as built is sized from 61%: 1.969 / 0.61 + 1.612 = 4.84 mm2 of core,
2,200 um square, 2,920 um of die. The final drop adds about 8% of logic, which
would bring the as-built core to about 66%.

The floorplan check (``make check-floorplan``) holds the placed design to the
row table, the halos, the pad sides, the scan chains and the routing layers,
and the placed utilization to at most 66%.

Scan
----

After the floorplan every flip-flop is replaced by its scan twin, with its scan
enable on the core side of the ``scan_en`` pad. After global placement the
flip-flops are sorted by clock domain (traced from each clock pin back to its
pad), then in a serpentine over 40 um stripes from south to north, and cut into
equal chains: six on ``core_clk``, one on ``tdm_bclk``, one on ``ring_clk``. A
synchronizer's first stage is always followed by its second, so no chain ends
on it. Each chain starts at its ``scan_in`` pad and ends at its ``scan_out``
pad, whose tie cell is removed.

Routing layers
--------------

Signals and clocks are routed on Metal2 to Metal5. TopMetal1 and TopMetal2
carry only the power grid.
