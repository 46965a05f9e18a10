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

The die side is set by ``DIE_SIZE`` in the Makefile. Each side loses 326.4 um
outside the core, and the core starts on the first site (0.48 um) and row
(3.78 um) line from there, at x = 326.4 um and y = 328.86 um. The core ends on
the last site and row line at least 326.4 um inside the far die edges. Every
figure in the ring is the kit's minimum, from the SG13G2 Layout Rules (the
recommended rules included) and from the seal ring that the kit's generator
draws:

==========================  =========  =============================================
part (die edge inward)      width      minimum set by
==========================  =========  =============================================
seal ring                   36.4 um    the kit's generator: 25 um edge box, Passiv
                                       ring 4.2 um (Seal.e), 3 um gap, EdgeSeal ring
                                       4.2 um (Seal.a, Seal.f)
seal ring to bond pad       25 um      Pad.dR, recommended pad space to EdgeSeal
                                       25 um (6.9 Pad Dimensions); Pad.d alone asks
                                       7.5 um
bond pad                    70 um      the bond pad cell, abutting its I/O cell
I/O cell                    180 um     the kit's I/O cells
I/O cell to core ring       2 um       TM1.b and TM2.b (5.22 TopMetal1, 5.25
                                       TopMetal2), against the I/O cells' TopMetal1
                                       and TopMetal2 obstructions at their inner edge
core ring                   12 um      two 5 um rings 2 um apart (TM2.b), see Power
                                       grid
core ring to core           1 um       keeps the ring's via stacks clear of the
                                       cells in the first site
==========================  =========  =============================================

The pad's distance to the seal ring is taken from the bond pad's outline, not
from its passivation opening, which lies 2.1 um further in. The seal-ring
offset (the bond pad's distance from the die edge) is 36.4 + 25 = 61.4 um. The
ring of run die-ring took Pad.d alone (7.6 um, offset 44 um, 309 um a side),
and sign-off, which holds the recommended rules too, failed Pad.dR on 43 pads
(run signoff-full-2); the ring now takes 17.4 um more on each side. One
recommended rule is not met: Pad.d1R asks for 11.2 um from pad to Activ, and
the opening is 8.1 um from the I/O cell's Activ, as the kit's I/O cell and
bond pad draw them. The run record ``runs/die-ring.rst`` shows that ring clean
by the kit's DRC deck.

The die is set once, square, from 61% utilization of the scan-inserted cells
(see Utilization) with this ring:

==================  ==============  ==============  ==============  ==============
figure              trial           first outline   Pad.d ring      settled
==================  ==============  ==============  ==============  ==============
outside the core    360 um          360 um          309 um          326.4 um
die side            2,640 um        2,920 um        2,782 um        2,818 um
die area            6.97 mm2        8.53 mm2        7.74 mm2        7.94 mm2
core                1,920 x 1,920   2,199.84 x      2,163.36 x      2,164.80 x
                                    2,196.18 um     2,162.16 um     2,162.16 um
core area           3.69 mm2        4.83 mm2        4.68 mm2        4.68 mm2
macros              1.612 mm2       1.612 mm2       1.612 mm2       1.612 mm2
core less macros    2.075 mm2       3.219 mm2       3.066 mm2       3.069 mm2
==================  ==============  ==============  ==============  ==============

The first outline is that of run place-2920-h, with the earlier ring (seal
ring offset 70 um, core ring 10 um wide, 4 um apart, 6 um from the core, 10 um
from the I/O cells); the Pad.d ring is that of runs flow3 and signoff-full-2.
The settled die holds the core that 1.868 mm2 of scan-inserted cells need at
61%, 1.868 / 0.61 + 1.612 = 4.675 mm2, and 2,818 um is the smallest whole side
whose core, on the site and row grids, is at least that large (2,817 um gives
2,163.84 x 2,158.38 um, 4.670 mm2). It exceeds the 7 mm2 of the requirements
by 0.94 mm2. A 7 mm2 die (2,645 um) leaves a core of 1,992.00 x 1,988.28 um,
3.96 mm2, inside this ring, which at 61% holds 1.433 mm2 of scan-inserted
cells, 23% less than the design has. The three attempts at the gap are in the
run records die-scan (delay lines as scan segments, taken), die-ring (the ring
at the kit's minimum, taken) and die-arith (the lanes' arithmetic, 0.8%, not
taken). What remains is the cell area of the two lanes, 81% of the total, and
the kit's macros, 0.27 mm2 over the requirements' estimate.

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
row  orientation  pins toward  macros, west to east                          width     y (2,818)
===  ===========  ===========  ============================================  ========  =========
1    MX           band A       FB0 (256x48), DT0 (256x64), GCC0 (256x32)     1,807.7   328.86
2    R0           band A       FB1, DT1, GCC1                                1,807.7   578.34
3    MX           lane 0       DL0a, DL0b (2P 256x32)                        1,410.8   703.08
4    R0           lane 0       SS0, SS1 (256x64)                             1,574.1   1,281.42
5    MX           lane 1       SS2, SS3                                      1,574.1   1,406.16
6    R0           lane 1       DL1a, DL1b                                    1,410.8   1,965.60
7    MX           band B       FB2, DT2, GCC2                                1,807.7   2,109.24
8    R0           band B       FB3, DT3, GCC3                                1,807.7   2,370.06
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
band       between                                  height (2,818)
=========  =======================================  ==================
A          rows 1 and 2                             130.7 um
lane 0     rows 3 and 4                             441.4 um
lane 1     rows 5 and 6                             440.7 um
B          rows 7 and 8                             142.0 um
=========  =======================================  ==================

East of the rows a column of logic joins all bands: 357 um wide beside rows 1,
2, 7 and 8, 591 um beside rows 4 and 5 and 754 um beside rows 3 and 6. Signals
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
TopMetal1/2 ring   both       5.0 um       2 um apart   core ring, 1 um outside the
                                                        core, joined to the supply pads
=================  =========  ===========  ===========  ===============================

Metal5 straps lie only over the macros, so Metal5 stays free for signals in the
bands.

The ring is sized by current density. Each rail carries about 210 mA at full
load (see the Power chapter), shared by four supply pads, so a pad feeds about
53 mA into the ring, 57 mA with the final drop's 8% more logic. Even if all of
it ran one way, a 5 um ring stays at 76% of the TopMetal1 limit (15 mA/um) and
71% of the TopMetal2 limit (16 mA/um). Sign-off's IR analysis feeds the grid at
its TopMetal2 pins, so the ring's own drop is not part of its figure. On the
settled die the static IR drop is 0.17% (VDD) and the worst grid segment
carries 47.7% of its DC limit (run signoff-2818b and its own current-density
check).

Utilization
-----------

Utilization is the standard-cell area of the scan-inserted netlist, before
placement buffering, over the core area less the macro footprints. The first
synthesis (run synth-first) has 1.703 mm2 of cells, and the scan swap adds
14.5 um2 to each of 18,306 registers, 0.266 mm2, for 1.969 mm2. Since the FFT
delay lines became scan segments (see Scan) and the grid's duplicate delay word
went, the netlist's 18,417 registers take the swap on 10,737 of them, and the
scan-inserted cells come to 1.868 mm2 (run flow3, stage scan swap).

==============================  ===========  ==============  ==============
figure                          trial        first outline   settled
==============================  ===========  ==============  ==============
core less macros                2.075 mm2    3.219 mm2       3.069 mm2
cells at 61%                    1.266 mm2    1.964 mm2       1.872 mm2
scan-inserted cells             1.969 mm2    1.969 mm2       1.868 mm2
utilization                     94.9%        61.2%           60.9%
placed cells                    (none)       2.048 mm2       1.951 mm2
                                             (63.6%)         (63.6%)
==============================  ===========  ==============  ==============

The placed figures are those of runs place-2920-b and flow-2818 after
detailed placement (the floorplan check's report); the final revision places
2.038 mm2, 66.4% (run dual-2818).

The final revision keeps the base core. Its additions come to
dA = 0.085 mm2 of scan-inserted cells at synthesis, mostly the grid engine's
azimuth entries (see the Final revision section of the Specification chapter).
With A the base's scan-inserted cell area and U its utilization, the final
revision's utilization on the requirement's basis is

    U2 = (A + dA) / (core area - macros) = U (1 + dA / A)

For the settled die, with A = 1.868 mm2 and U = 60.9%, that is 63.7%. This
is the figure that the requirement's "about 66% after the final drop" bounds. The 8% of logic that
the requirements allow would give 61% x 1.08 = 65.9%. Placement buffering
multiplies the cell area by about 1.04 (1.951 / 1.868 in flow3), so the
final revision places at about 1.04 U2 = 66.4%, and 8% more logic would place
at about 68.5%. Run place-dual placed it at 66.5% on the 2,782 um die, and run
dual-2818 at 66.4% on the settled die.

The final revision keeps the base's die, pads, macro rows, power grid and
clock structure, and changes only the placement regions
(``flow/regions_dual.tcl``, read when ``TALKERS`` is 2). With the base's regions
its grid engine logic and second tracker would fill the grid region to 143%.
The grid region therefore also takes the east column beside row 3 beyond
380 um, which lane 0 gives up, the second report joins the register file's
side of band B, and the east column beside rows 4 and 5 grows 80 um westward
for both trackers and the track assignment. Every region then stands at or
under 80% at global placement (run place-dual), and the grid region at 82.3%
on the 2,818 um die. The delay-table word registers stay with the engine, as
in the base: they select among all four delay-table macros, and placed in
band A they drew the read bits of DT2 and DT3 into band A through its only
exit, east of rows 1 and 2, which overflowed (run route-dual-2818).

The floorplan check (``make check-floorplan``) holds the placed design to the
row table, the halos, the pad sides, the core ring (both nets on every side, at
their width and 2 um clear of the I/O cells), the scan chains and the routing layers,
and the placed utilization to at most 66%. For the final revision the placed
limit is 69%, which is 66% on the requirement's basis with the base's
buffering.

Scan
----

A scan segment is a run of flip-flops on one clock net in which the D net of
each one after the first is driven by the Q of the one before and has no other
load, so the run already shifts through its functional path. The FFT delay
lines (``g_flops.line`` in the butterfly stages of span 2 to 64) are taken as
segments. Each bit lane of a stage is headed by the stage's store register,
followed by 1 to 63 line flip-flops, 7,680 in the two lanes. The line
flip-flops have no reset.

After the floorplan every flip-flop outside a segment and every segment head
is replaced by its scan twin, with its scan enable (SCE) on the core side of the
``scan_en`` pad. The line flip-flops stay plain. The swap finds the links by
query on the database and stops if a flip-flop named by ``scan_segment_cells``
in the flow settings has no link from a flip-flop of its own stage. The 897
other links (pipeline delays, synchronizers, read registers) keep their scan
flip-flops.

Every query that finds segments by their clock net runs before the clock tree
is built: the swap, the stitcher and the floorplan check. Synthesis leaves each
gated clock as one net. Later checks trace the chains through data pins only.

Test controls
~~~~~~~~~~~~~

``test_mode`` selects ``rst_n`` directly as the reset of every domain and of
the processing logic, in place of the synchronizer outputs and of the
registered soft reset. No shifted value can then reset a flip-flop, including
a 1 in ``CONTROL[0]`` or a 0 in a synchronizer stage. The five clock gates
(``sg13g2_slgcp_1``, the interfaces, each lane and each grid half) take the
functional enable from the sequencer on GATE and ``scan_en`` on SCE.
Synthesis adds no other clock gate.

=============================================  ===========  ================
pin                                            shift        capture
=============================================  ===========  ================
``test_mode``                                  1            1
``scan_en``                                    1            0
``rst_n``                                      1            1
``tdm_data``, ``tdm_fsync``, ``ring_in``       any          pattern value
clocks                                         25 MHz, all  one pulse of one
                                               together     clock
=============================================  ===========  ================

Every gate is open in shift. In capture each gate passes the clock only
where its functional enable, which the sequencer's scan flip-flops drive, is
high, so a fault on an enable net from the sequencer to a GATE pin changes
what the gated flip-flops capture. Until the design review's finding S6 the
SCE pin also took ``test_mode``, which held every gate open in capture and
left those nets untested.

In capture every scan flip-flop takes its D input. The line flip-flops are
clocked as in function, so each segment moves one place and its head takes the
butterfly result. A capture pulses one clock domain only, since the crossings
between domains have no hold relation. The capture paths are timed only in
``func``, so the capture edge follows the last shift edge by at least the
functional period of its clock (244.14 ns on ``tdm_bclk``, 100 ns on
``ring_clk``). ``core_clk`` captures at the shift period. ``scan_en`` must change at least one shift period
before the capture edge and again at least one after it, because neither mode
times the ``scan_en`` tree.

The 20 macros are neither on the chains nor bypassed. Every read register
captures the read data of its macro, which is unknown to a pattern, and the
logic that drives macro addresses, data and enables is observed only through
the macros. That logic has not been counted.

Chains
~~~~~~

After global placement, before any repair buffer is added, the stitcher finds
the segments again from each scan flip-flop's Q. It stops if the plain
flip-flops that it reaches are fewer than the plain flip-flops in the design.
The scan elements, single flip-flops and segments, are sorted by clock domain
(traced from each clock pin back to its pad), then in a serpentine over 40 um
stripes from south to north by the place of their heads. A synchronizer's
first stage is always followed by its second, so no chain ends on it.

Each domain is cut between elements into chains of equal flip-flop counts: six
on ``core_clk``, one on ``tdm_bclk``, one on ``ring_clk``. A cut falls before
the first element whose middle lies at or beyond an even share of the domain,
and it lies within 32 flip-flops of that share, the step past a synchronizer
included. A ``core_clk`` chain is therefore within 65 flip-flops of a sixth of
the domain. The base's chains hold 3,004 to 3,021 flip-flops.

Chain N runs from pad ``scan_in[N]`` to pad ``scan_out[N]``. It enters each
element at the head's scan input (SCD) and leaves it at the last flip-flop's
Q. The stitcher adds no cell and no inversion, and the tie cell of the
``scan_out`` pad is removed. Because the serpentine starts at the south edge,
the leads from the north pads to the chain ends are long. In the base they
measure up to about 3.9 mm from pad to chain end, and 34 mm over all 16 leads.
They are ordinary nets for repair, routing and shift-mode timing.

Each chain ends on a single scan flip-flop with a functional reset: the
stitcher moves the chain's last such element, outside synchronizer pairs, to
its end, so ``scan_out`` is low once reset is applied (``make
xcheck-stitched``). Until the design review's finding S18 six of the eight
chains ended on a line or data flip-flop without a reset.

The stitcher writes the chains to ``scan_chains.txt`` in the build folder.
Each chain starts with a line ``chain N CLOCK LENGTH``, followed by one line
per element with its flip-flop instance names. Lines and names run in shift
order from ``scan_in[N]`` to ``scan_out[N]``, and the first name of an element
is its head, the only scan flip-flop in it. The bit at ``scan_in[N]`` before
the first shift edge is held by the last flip-flop listed after LENGTH edges
and is then at ``scan_out[N]``. The file is not among the hand-off views.

Checks
~~~~~~

The shift simulation (``make scan-sim``) traces every chain of the stitched
netlist through buffers and inverters, holds it to the description flip-flop
by flip-flop, and fails unless every flip-flop of the netlist is on a chain.
It then shifts every chain end to end, with all clocks together and with each
clock alone.

A segment link and the link between two elements are data paths like any
other, and placement repair and hold repair may buffer them. Hold on every link
is covered by the sign-off timing in the ``func`` and ``shift`` modes at every
corner, with extracted parasitics and OCV. In the base's routed netlist hold
repair put 966 buffers on 873 of the 7,680 segment links, and the shift
simulation passes through them.

Routing layers
--------------

Signals and clocks are routed on Metal1 to Metal5. The router lays its tracks
on Metal2 to Metal5 and reaches the cell pins on Metal1. TopMetal1 and
TopMetal2 carry only the power grid.
