Chip integration
================

Arnprior-SSL is delivered as one flat chip: the core, 20 SRAM macros, a ring
of the kit's I/O cells with a 70 um bond pad on every pad cell, metal fill and
the seal ring. It has no analog block and one core supply. This chapter gives
what a package, board or test engineer needs, and the views that ``make views``
builds for them. The functional behaviour at the pins is specified in the
Interface chapter.

Every figure below names the run that gave it (``runs/``). Both revisions,
the base (``TALKERS`` = 1) and the final (``TALKERS`` = 2), share the die,
pads, pins, macros, power grid and clock structure. The layouts are those that
make builds into ``build/flow`` (run flow-2818, base) and ``build/dual`` (run
dual-2818, final), at commit 657e1f5; a clean checkout of commit 1cb172f
builds the same layouts (record signoff-dual-2818-whole).

Die
---

===========================  ==================================  ======================
figure                       value                               run
===========================  ==================================  ======================
die                          2,818 x 2,818 um, 7.94 mm2          signoff-2818b
core                         2,164.80 x 2,162.16 um, 4.68 mm2    signoff-2818b
standard-cell area, base     2.041 mm2                           signoff-2818b
standard-cell area, final    2.121 mm2                           signoff-dual-2818
SRAM macros                  20, 1.612 mm2                       floorplan chapter
flip-flops, base             18,417, every one on a scan chain   flow-2818
flip-flops, final            19,148, every one on a scan chain   dual-2818
===========================  ==================================  ======================

Pads and supplies
-----------------

Pads stand evenly along each side, from west to east on the north and south
sides and from south to north on the east and west sides. Each side has its
own core and I/O supply pair. The order is set by ``pad_sides`` in
``flow/settings.tcl``.

=====  =====  ============================================================================
side   pads   order
=====  =====  ============================================================================
north  22     IOVDD, VDD, ``scan_en``, ``test_mode``, then ``scan_in[i]`` and
              ``scan_out[i]`` in pairs for i = 0 to 7, VSS, IOVSS
east   7      IOVDD, VDD, ``ring_in``, ``ring_out``, ``report_ready``, VSS, IOVSS
south  8      IOVDD, VDD, ``tdm_bclk``, ``core_clk``, ``ring_clk``, ``rst_n``, VSS, IOVSS
west   6      IOVDD, VDD, ``tdm_data``, ``tdm_fsync``, VSS, IOVSS
=====  =====  ============================================================================

=========================  ========================  ===========================
pad                        kit cell                  supply
=========================  ========================  ===========================
every input                ``sg13g2_IOPadIn``
every output               ``sg13g2_IOPadOut16mA``
VDD, VSS                   ``sg13g2_IOPadVdd``,      core, 1.2 V
                           ``sg13g2_IOPadVss``
IOVDD, IOVSS               ``sg13g2_IOPadIOVdd``,    I/O, 3.3 V
                           ``sg13g2_IOPadIOVss``
=========================  ========================  ===========================

Note that in the layout the four supplies of the pad ring carry the names of
the corner cell's ring nets (``IO_CORNER_NORTH_WEST_INST.vdd_RING``, and
likewise ``vss``, ``iovdd`` and ``iovss``). Their pins are the bond pads of the
supply pads, four shapes each. The ``VDD`` and ``VSS`` pins of the abstract are
the core grid's TopMetal2 straps, which the package does not reach. Bond every
supply pad. Signal pins are on the bond pads' Metal5, and their coordinates are
those of the abstract.

Clocks
------

Each clock enters through its own input pad on the south side. The clocks are
asynchronous to each other, and the rates at which the chip is timed and
works are given in the Interface chapter (Pins). In scan shift all three
run at 25 MHz.

============  =============  ============  ==========================================
clock         function       shift         source
============  =============  ============  ==========================================
``core_clk``  153.6 MHz      25 MHz        the board, 9,600 cycles a sample
``tdm_bclk``  4.096 MHz      25 MHz        the microphone TDM bus (8 slots of 32 bits
                                           at 16 kHz)
``ring_clk``  10 MHz         25 MHz        the host that drives the register ring
============  =============  ============  ==========================================

Insertion delay is measured from the pad at the slow corner by the own clock
report (``make clock-report``). The specification's limits are 3.5 ns of
insertion and 0.6 ns of skew.

============  ==========  ========  ==================
clock         insertion   skew      run
============  ==========  ========  ==================
``core_clk``  2.689 ns    0.320 ns  flow-2818 (base)
              2.445 ns    0.222 ns  dual-2818 (final)
``tdm_bclk``  0.956 ns    0.028 ns  flow-2818
              1.064 ns    0.041 ns  dual-2818
``ring_clk``  1.607 ns    0.068 ns  flow-2818
              1.574 ns    0.027 ns  dual-2818
============  ==========  ========  ==================

Reset
-----

``rst_n`` is active low and asynchronous. Each of the three clock domains has
its own synchronizer, which asserts the domain's reset at once and releases it
on the second rising edge of the domain's clock after ``rst_n`` rises. The
domain's logic first samples its inputs on the third edge. A domain whose
clock is held stays in reset until two edges of its clock have arrived.
``test_mode`` bypasses the synchronizers, so ``rst_n`` acts directly in test.

While a domain is in reset its port accepts nothing. A TDM frame that arrives
is dropped without a count. A ring access that arrives while only the core is
in reset is dropped and counted in ``RING_DROPS`` (Interface, Ring format). The core
takes ring accesses 64 ``core_clk`` cycles after its synchronizer releases.
While the ring domain is in reset, ``ring_out`` and ``report_ready`` are low.

After ``rst_n`` rises the host must hold ``ring_in`` low for at least 68
``ring_clk`` cycles before the first frame. The ring node accepts no frame until
it has seen 64 idle bits, counted from the release of its synchronizer two
edges after ``rst_n``, which keeps a node released in mid-traffic from taking a
data bit for a start bit.

Scan
----

Every flip-flop is on one of eight chains. Most are scan flip-flops; the FFT
delay lines shift through their own functional path behind a scan flip-flop at
the head of each bit lane (Floorplan chapter, Scan). No chain crosses a clock
domain. The chains are stitched by location after global placement, and the
stitcher writes their order, scan input first, to ``scan_chains.txt`` in the
build folder. No chain inverts its data.

=====  ============  ==========  ==========  =================================
chain  clock         base        final       pads
=====  ============  ==========  ==========  =================================
0      ``core_clk``  3,011       3,132       ``scan_in[0]``, ``scan_out[0]``
1      ``core_clk``  2,979       3,139       ``scan_in[1]``, ``scan_out[1]``
2      ``core_clk``  3,043       3,127       ``scan_in[2]``, ``scan_out[2]``
3      ``core_clk``  2,992       3,103       ``scan_in[3]``, ``scan_out[3]``
4      ``core_clk``  3,030       3,170       ``scan_in[4]``, ``scan_out[4]``
5      ``core_clk``  3,011       3,126       ``scan_in[5]``, ``scan_out[5]``
6      ``tdm_bclk``  220         220         ``scan_in[6]``, ``scan_out[6]``
7      ``ring_clk``  131         131         ``scan_in[7]``, ``scan_out[7]``
=====  ============  ==========  ==========  =================================

The lengths are those of runs flow-2818 and dual-2818. Each chain ends on a
scan flip-flop with a functional reset, so every ``scan_out`` is low once
reset is applied (``make xcheck-stitched``).

The tester shifts as follows:

* ``test_mode`` and ``scan_en`` are high for the whole shift. ``scan_en``
  selects the scan inputs and opens every clock gate; ``test_mode`` bypasses
  the reset synchronizers.
* ``rst_n`` is held high, so that no chain is cleared.
* All three clocks run at 25 MHz (40 ns). Inputs are forced and outputs are
  strobed at 40% of the period, which gives each port 16 ns outside the chip.
* The longest chain takes 3,043 shift cycles in the base and 3,170 in the
  final revision, 126.8 us at 25 MHz. The chains of
  the three clocks may be shifted together or one clock at a time.

In capture ``scan_en`` is low and ``test_mode`` high, and each clock gate
follows its functional enable from the sequencer. In operation ``scan_en`` and
``test_mode`` are tied low on the board. Only the
shift mode is constrained and checked. The scan shift simulation
(``make scan-sim``) passes a pattern through every chain on the layout's
netlist, with all clocks together and with each clock alone.

Power
-----

Standard-cell power is taken at the typical corner (1.2 V, 25 C) on the
sustained run, in two windows of 12,576 core cycles: one hop's processing
(full load), and the same length of idle time between hops. The method is in
the Power checks chapter.

==============================  ==========  ==========  ============  ====================
netlist                         full load   idle        idle ratio    run
==============================  ==========  ==========  ============  ====================
base, synthesized               187.3 mW    18.2 mW     9.74%         flow-2818
final, synthesized              189.3 mW    19.5 mW     10.29%        dual-2818
==============================  ==========  ==========  ============  ====================

The ratio on the routed netlist with its parasitics was last measured on the
first outline (9.43%, against 9.73% on its synthesized netlist) and was not
repeated on the settled layouts.

The specification's limit on the idle ratio is 15%.

==================================  ============================  =======================
figure                              value                         run
==================================  ============================  =======================
chip power on the workload window   258.5 mW, base                signoff-2818b
                                    257.8 mW, final               signoff-dual-2818-whole
static IR drop                      0.17% VDD, 0.10% VSS, base    signoff-2818b
                                    0.11% VDD, 0.11% VSS, final   signoff-dual-2818-whole
worst grid segment against its      47.7% of the limit, base      grid-em on signoff-2818b
DC current limit                    49.2% of the limit, final     grid-em on
                                                                  signoff-dual-2818-whole
current of each core rail           about 210 mA, about 53 mA     grid-em (8b21edf)
                                    a supply pad (estimate)
==================================  ============================  =======================

Views
-----

``make views`` writes the hand-off views of a build folder into its ``views/``
folder, from the final routed database (``final.odb``) and the DEF, GDS and
netlists beside it. ``BUILD`` selects the folder, so the same target serves
both revisions. ``make views-check`` fails if any view is missing, empty or not
of its kind, or if the slow and fast timing models are the same.

================================  =====================================================
file                              content
================================  =====================================================
``arnprior.gds``                  the final GDS, with seal ring and metal fill
``arnprior.lef``                  abstract of the chip, every layer blocked over the
                                  die, pins on the bond pads
``arnprior.v``                    gate netlist without fill cells
``arnprior_supplies.v``           the same with supply connections, as for LVS
``arnprior_CORNER.lib``           timing model of the functional mode at one corner
``arnprior_CORNER.spef``          parasitics at one corner
``arnprior_func.sdc``             constraints of the functional mode
``arnprior_shift.sdc``            constraints of the shift mode
================================  =====================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, with the kit's Liberty of the same names.

The parasitics are sign-off's own extraction of the final layout
(``signoff run --only parasitics``), which its timing checks also read. It
uses the extraction rules of the kit's OpenROAD platform, with the
capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one. ``VIEWS_PARASITICS`` may name a folder of
``CORNER.spef`` of the same layout that sign-off has already written, and
``VIEWS_SIGNOFF_CONFIG`` names the configuration (``signoff/arnprior_dual.toml``
for the final drop). The kit's OpenRCX rules for Magic's corners
(``libs.tech/librelane/openrcx``) are not used. On the same layout they give
4,394 pF of wire capacitance at the slow corner, against 1,513 pF in
sign-off's extraction, and a setup slack of -11.4 ns on the delay-table read
path.

Each timing model is written in a session that has read its own corner's
libraries alone, since with several corners loaded every model would take the
slow clock-to-output. It is written from a copy of ``constraints/func.sdc``
without the ``set_driving_cell`` lines, so that no port's arcs include a
driving cell. Path exceptions given with ``-to`` (the clock crossings and the
bounds on ``scan_out``) are not carried into the model.

The SDC files are ``constraints/func.sdc`` and ``constraints/shift.sdc`` read
onto the final netlist with propagated clocks and written out again. They hold
the same constraints without their comments. The reason for each exception
stands in ``constraints/``.

Make remakes a layout stage whenever its settings change, ``THREADS`` and
``DIE_SIZE`` among them. For a folder whose layout was made with other values,
or copied from elsewhere, the database and GDS are named as up to date:

.. code-block:: sh

   make views BUILD=build/NAME -o build/NAME/final.odb -o build/NAME/final.gds

From the layout of signoff-flow2-1, with 2 threads, ``make views`` took
10 min 46 s, of which sign-off's extraction took 10 min. With the parasitics of
a sign-off run named by ``VIEWS_PARASITICS`` it took 15 s on the base (flow)
and 12 s on the final revision (dual). On the layouts of commit 657e1f5,
``make views views-check`` took 14 s on the base with the parasitics of
signoff-2818b and 25 s on the final revision with those of
signoff-dual-2818-part, 12 files each. The views of the first are:

============================  ==================
view                          size
============================  ==================
GDS                           258 MB
abstract                      21 kB
netlist, with supplies        35 MB, 38 MB
timing models                 50 to 52 kB each
parasitics                    166 MB each
constraints                   7 to 9 kB each
============================  ==================

No view is committed, so sign-off's ``rebuilt`` check has none to compare and
the configuration lists none.

Release 1.1
-----------

Release 1.1 adds ``CONTROL[1]`` (``event_ready``) and ``STATUS[2]`` (the event
unread flag), with which ``report_ready`` rises only for reports that change a
track (Interface, Event reports). It also drops a TDM frame that completes
while the core domain is held in reset, which release 1.0 could take as the
first frame of hop 1 (Interface, Hops). It changes no pin, pad, memory, clock,
mode or port budget, and the die, placement of every released cell, power grid and
clock tree stay as released (Release 1.1 chapter). With ``CONTROL[1]`` at 0 the
chip behaves at its pins as release 1.0. A host driver that pulses
``soft_reset`` must write ``event_ready`` with it in both writes.

The ECO layouts are built into ``build/eco`` (base) and ``build/dual_eco``
(final) by ``make eco-layout``, and their hand-off views by ``make eco-views``
(``TALKERS=2 BUILD=build/dual`` for the final revision), into ``views/`` of
those folders, with the same twelve files as release 1.0's. The scan chains of
the ECO layouts hold five more flip-flops on ``core_clk`` chains, and their
order is in ``scan_chains.txt`` of the ECO build folder.

Open items
----------

Both revisions are at SIGNOFF OPEN on their whole runs (signoff-2818b and
signoff-dual-2818-whole), with only the die goal open. That item stands in
``signoff/pending`` and the README with its figure. Release 1.0 is commit
e25c41d: ``make signoff`` from a clean checkout of it reproduced both verdicts
(record release-e25c41d, in two calls of make, as that record describes).

==============================  ==============================================  =======================
item                            figure                                          run
==============================  ==============================================  =======================
die area, both revisions        7.94 mm2, over the specification's 7 mm2,       signoff-2818b,
                                after three attempts                            signoff-dual-2818-whole
==============================  ==============================================  =======================
