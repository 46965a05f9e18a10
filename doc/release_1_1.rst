Release 1.1
===========

Release 1.1 adds the ``event_ready`` control bit (Interface, Event reports) to
both revisions, and keeps a TDM frame that completes while the core domain is
held in reset from being taken when the core starts (Specification, clock
crossings). Both changes are made as a functional ECO on the released layouts.
The RTL, testbench, constraints and flow of release 1.0 stay as they are, so
that make still builds the release 1.0 layouts bit for bit. The changes are the
patches ``eco/event_ready.patch`` and ``eco/frame_guard.patch``, which make
applies in that order to a copy of ``rtl/`` and ``tb/`` in ``build/eco_src``,
and a scripted stage that works on each revision's routed release database.

Change
------

The patches touch three RTL files and the bench.

========================  ==============================================================
file                      change
========================  ==============================================================
``register_file.sv``      flip-flops ``event_ready``, ``event_unread`` and
                          ``ready_flag``; ``CONTROL[1]`` and ``STATUS[2]`` in the read
                          data
``arnprior_core.sv``      the ring node's ``report_unread`` input takes ``ready_flag``
``sample_writer.sv``      a two-bit ``settle_count``, cleared by the core reset, masks
                          the frame crossing's edge detector until the third
                          ``core_clk`` edge after the release
``arnprior_tb.sv``        runs ``event_ready`` and ``event_resets``, the latter with
                          TDM frames in a held core reset
========================  ==============================================================

``ready_flag`` takes the next values of ``event_ready`` and of both flags, so it
equals the selected flag in every cycle and enters the existing ``report_ready``
synchronizer directly. The crossing list of the ECO configurations names
``u_core/u_register_file/ready_flag`` in place of ``report_unread``.

The frame toggle synchronizer's first sample after the core's release is taken
on the first ``core_clk`` edge and reaches its output after the second. The
edge detector follows it, and acts from the third edge on, so a toggle left
from a frame that completed while ``core_clk`` was held is not taken or
counted. A frame whose toggle changes after the synchronizer's first sample is
taken. The ring request crossing already waits 64 cycles after the core's
release, the sync-error count crosses as a Gray-coded level, and the crossings
into the ring node are levels or answers that the node takes only while it
waits for them, so no other crossing needs the guard.

Stage
-----

``make eco-layout`` (``TALKERS=2 BUILD=build/dual`` for the final revision)
runs these steps into ``build/eco`` and ``build/dual_eco``:

#. Synthesis of the patched copy with the release's script, settings and
   thread count, into ``synth_patched``. Synthesis maps even unchanged units
   a little differently when any source changes, and the proof of the layout
   against such a netlist left 14 registers of a lane undecided. So
   ``scripts/eco_netlist.py`` writes the ECO's netlist (``synth/arnprior.v``,
   sign-off's ``files.synth``) from the units whose sources changed
   (``arnprior_core``, ``register_file``, ``sample_writer``) and the units whose
   synthesized ports changed with them (``ring_node`` and ``tdm_receiver``, in
   the base also ``tracker`` and ``transform``) taken from this synthesis, and
   every other unit taken from the release's. The own equivalence check proves
   the patched RTL against the patched synthesis, with its stages as hints,
   and the layout against the ECO's netlist. The step between those two
   netlists is not proved on its own. Sign-off's ``rtl`` check proves the
   layout against the RTL.
#. ``scripts/eco_patch.py`` compares the patched netlist with the released
   one. Every input pin of a flip-flop, clock gate, macro or pad (an endpoint)
   is paired by name, and its fan-in cone is simulated on 1,024 random values
   of the cone's leaves, which are the outputs of those cells, paired by
   instance and pin. An endpoint whose values differ has changed.
#. The script then looks for nets of the released layout whose loads can move
   to a net of the patched netlist, so that changed endpoints become right and
   every other endpoint keeps its values (a changed select net would otherwise
   copy every gate that it drives). It first tries single nets, the one that
   mends most endpoints first, and then walks the cones of the endpoints left
   in both netlists together, through buffers and gates of the same function,
   to where their structure parts. The moves are simulated together, and a
   move that breaks an unchanged endpoint or that the others make needless is
   dropped.
#. The cone of each new net, of each changed endpoint that no move mends, and
   of every input of a new register is copied from the patched netlist, except
   where a net of the cone has the values of a released net whose driver still
   stands in the layout. That net is taken from the layout, but never from
   behind a moved net, since a cone fed from behind the loads that it drives
   closes a loop.
#. ``flow/functional_eco.tcl`` reads the release's ``final.odb``, places each
   new cell at the middle of the released cells that it connects to, and
   connects a taken net through the copy behind the release's buffers that
   lies nearest with room for a load (a net whose loads move, at its driver).
   The values of the released nets are taken from the netlist of the released
   layout, not from the synthesized one, because the release's repairs rewired
   some buffers under their old names. New registers become scan flip-flops
   and join the ``core_clk`` chain element nearest to them, and the chain
   description is written anew. The changed endpoints and the moved loads
   take their new nets, and released gates that then drive nothing are
   removed. New cells go to free sites with every released cell held in place.
   A new register's clock is the nearest leaf net of its register's clock tree
   that drives flip-flops (not a trunk net that feeds clock gates), chosen
   again at its legal place.
#. Design rules, then (on the extracted layout) setup and hold are repaired
   with every released cell held firm and every untouched net held, so that
   only the touched nets change. The test controls are freed for the design-rule
   repair, as in the release's repair rounds. The touched nets are routed
   again incrementally, the rows are filled, and antennas are repaired as in
   the release.
#. The release's ``finish.tcl`` and ``finish.py`` write the final database,
   netlists and GDS.

``make signoff`` runs both ECO layouts through their whole sign-off runs and the
own checks (``make eco-checks``), building the release layouts on the way.
With ``SIGNOFF_RECORD=--record`` the runs write their figures to
``runs/signoff.csv``, and each half's record of its result is keyed by its
inputs as they stand after the run, with its own rows of that file in place of
the whole file, so that recording one half leaves the other's record
standing. A patch that the patch script writes again byte for byte keeps its
date, and the stage does not run again.
``make signoff-1.0`` keeps release 1.0's sign-off.

Cones and targets
-----------------

The comparison finds the same 113 changed endpoints in both revisions. Three
come from ``event_ready``: the ``D`` pins of ``response_data[1]`` and
``response_data[2]`` (the read data of ``CONTROL[1]`` and ``STATUS[2]``), and
the ``D`` pin of the ring node's first synchronizer stage
``u_unread_sync.stage``. The other 110 come from the frame guard, because every
register that the frame crossing's edge detector reaches changes: the 96
``holding`` bits, the 13 ``drop_count`` bits whose next value depends on it,
and ``held``. It finds no endpoint that the patches remove.

===============================================  ==========  ===========
item (``patch_report.txt``, run eco-1.1b)        base        final
===============================================  ==========  ===========
endpoints compared                               60,269      62,462
endpoints changed                                113         113
endpoints mended by moving loads                 112         110
nets whose loads move                            5           1
registers added                                  5           5
gates copied from the patched netlist            40          41
nets taken from the layout                       50          58
===============================================  ==========  ===========

In the final revision the one move takes the single load of the frame
crossing's XOR to a new AND of it with the settle count, which mends all 110
endpoints of the frame guard. In the base the moves land on gates further
down, and the gates of the saturating ``drop_count`` compare behind them are
copied. The event endpoints of the final revision take copied cones, as in
the first build of release 1.1.

The ECO's own targets follow from these cones. The cells added are the new
registers and the copied gates, the clock leaf buffers added where the leaves
near a new register are full, and the buffers that design-rule and timing
repair put on the touched nets, which the stage's summary lists. The cells
removed are the released gates that nothing reads once their loads have moved.
No released cell may move or change its size.

======================  ======================================  =====================================
figure                  base                                    final
======================  ======================================  =====================================
``cells_moved``         0                                       0
``cells_resized``       0                                       0
``cells_added``         53: 5 + 40 from the cones, 2 clock      70: 5 + 41 from the cones, 4 clock
                        leaf buffers, 6 repair buffers          leaf buffers, 20 repair buffers
``cells_removed``       12                                      14
``nets_rerouted``       at most 581 (run eco-1.1b)              at most 959 (run eco-1.1b)
======================  ======================================  =====================================

The stage itself counts the nets whose pins changed (121 in the base, 144 in
the final revision). The router routes some neighbours of those nets again,
so sign-off's ``nets_rerouted`` is larger, and its bound is that run's figure.

The ``[frozen]`` table of each ECO configuration starts from the release's
``final.def`` and keeps ports, pins, pin order, outline, placement and the
clock tree. Its ``except`` list names only the five new registers (new sinks
of the clock tree), the added clock leaf buffers and the removed gates.

Limits of the stage
-------------------

* Legalization took a new cell up to about 176 um (base, a gate of the
  sample writer) and 86 um (final, a settle-count register) from its target,
  since the rows around the sample writer and the register file have few free
  sites. The new paths still meet timing after the repair.
* The new registers' resets hang on the nearest copy of the core reset, at
  the end of the release's chain of repair buffers. Their worst recovery slack
  at the slow corner is +1.16 ns (base, ``event_unread``) and +1.50 ns (final,
  ``settle_count[0]``) in the stage's own report. The
  release's reset tree, a chain of repair buffers whose worst recovery path
  sign-off reads at about +0.33 ns, is left as it is, since building it on
  purpose would change the released layout.
* The ``scan_en`` and ``test_mode`` trees stay as the release repaired them.
  The new loads on them are repaired with the test controls free, and
  sign-off's electrical check judges their slew.
* The comparison is a simulation. The proofs are the own equivalence
  checks (the patched RTL against the patched copy's full synthesis, and the
  layout against the ECO's netlist, register by register) and sign-off's
  ``equiv`` and ``rtl`` checks. No check of our own proves the ECO's netlist,
  whose unchanged units come from the release's synthesis, equal to the
  patched copy's full synthesis. Sign-off's ``rtl`` check leaves some compare
  points of the layout to random runs, and the direct proofs ended undecided
  (record signoff-eco-1.1c, and the row in ``signoff/pending``).
