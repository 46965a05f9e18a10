Release 1.1
===========

Release 1.1 adds the ``event_ready`` control bit (Interface, Event reports) to
both revisions as a functional ECO on the released layouts. The RTL, testbench,
constraints and flow of release 1.0 stay as they are, so that make still builds
the release 1.0 layouts bit for bit. The change is the patch
``eco/event_ready.patch``, which make applies to a copy of ``rtl/`` and ``tb/``
in ``build/eco_src``, and a scripted stage that works on each revision's routed
release database.

Change
------

The patch touches two RTL files and the bench.

========================  ==============================================================
file                      change
========================  ==============================================================
``register_file.sv``      flip-flops ``event_ready``, ``event_unread`` and
                          ``ready_flag``; ``CONTROL[1]`` and ``STATUS[2]`` in the read
                          data
``arnprior_core.sv``      the ring node's ``report_unread`` input takes ``ready_flag``
``arnprior_tb.sv``        runs ``event_ready`` and ``event_resets``
========================  ==============================================================

``ready_flag`` takes the next values of ``event_ready`` and of both flags, so it
equals the selected flag in every cycle and enters the existing ``report_ready``
synchronizer directly. The crossing list of the ECO configurations names
``u_core/u_register_file/ready_flag`` in place of ``report_unread``.

Stage
-----

``make eco-layout`` (``TALKERS=2 BUILD=build/dual`` for the final revision)
runs these steps into ``build/eco`` and ``build/dual_eco``:

#. Synthesis of the patched copy with the release's script, settings and
   thread count.
#. ``scripts/eco_patch.py`` compares the patched netlist with the released
   one. Every input pin of a flip-flop, clock gate, macro or pad (an endpoint)
   is paired by name, and its fan-in cone is simulated on 1,024 random values
   of the cone's leaves, which are the outputs of those cells, paired by
   instance and pin. An endpoint whose values differ has changed. Its cone,
   and the cone of every input of a new register, is copied from the patched
   netlist, except where a net of the cone has the values of a released net
   whose driver still stands in the layout. That net is taken from the layout.
#. ``flow/functional_eco.tcl`` reads the release's ``final.odb``, places each
   new cell at the middle of the released cells that it connects to, and
   connects a taken net through the copy behind the release's buffers that
   lies nearest with room for a load. The values of the released nets are
   taken from the netlist of the released layout, not from the synthesized
   one, because the release's repairs rewired some buffers under their old
   names (run eco-1.1, first final-revision layout). New registers become scan flip-flops
   and join the ``core_clk`` chain element nearest to them, and the chain
   description is written anew. The changed endpoints move to their new cones,
   and released gates that then drive nothing are removed. New cells go to
   free sites with every released cell held in place. A new register's clock
   leaf is chosen again at its legal place.
#. Design rules, then (on the extracted layout) setup and hold are repaired
   with every released cell and every untouched net held, so that only the
   touched nets change. The test controls are freed for the design-rule
   repair, as in the release's repair rounds. The touched nets are routed
   again incrementally, the rows are filled, and antennas are repaired as in
   the release.
#. The release's ``finish.tcl`` and ``finish.py`` write the final database,
   netlists and GDS.

``make signoff`` runs both ECO layouts through their whole sign-off runs and the
own checks (``make eco-checks``), building the release layouts on the way.
``make signoff-1.0`` keeps release 1.0's sign-off.

Cones and targets
-----------------

The comparison finds the same three changed endpoints in both revisions: the
``D`` pins of ``response_data[1]`` and ``response_data[2]`` (the read data
of ``CONTROL[1]`` and ``STATUS[2]``), and the ``D`` pin of the ring node's
first synchronizer stage ``u_unread_sync.stage``. It finds no endpoint that
the patch removes.

=========================================  ==========  ===========
item (``patch_report.txt``, run eco-1.1)   base        final
=========================================  ==========  ===========
endpoints compared                         60,269      62,462
endpoints changed                          3           3
registers added                            3           3
gates copied from the patched netlist      27          34
nets taken from the layout                 42          51
=========================================  ==========  ===========

The ECO's own targets follow from these cones. The cells added are the new
registers and the copied gates, and the buffers that design-rule repair puts
on the touched nets, which the stage's summary lists. The cells removed are
the released gates of the changed endpoints' old cones that nothing else
reads. No released cell may move or change its size.

======================  ======================================  =====================================
figure                  base                                    final
======================  ======================================  =====================================
``cells_moved``         0                                       0
``cells_resized``       0                                       0
``cells_added``         35: 3 + 27 from the cones, 5 buffers    49: 3 + 34 from the cones, 12
                                                                buffers
``cells_removed``       12                                      14
``nets_rerouted``       at most the figure of run eco-1.1       at most the figure of run eco-1.1
======================  ======================================  =====================================

The stage itself counts the nets whose pins changed (87 in the base, 113 in
the final revision). The router routes some neighbours of those nets again,
so sign-off's ``nets_rerouted`` is larger, and its bound is that run's figure.

The ``[frozen]`` table of each ECO configuration starts from the release's
``final.def`` and keeps ports, pins, pin order, outline, placement and the
clock tree. Its ``except`` list names only the three new registers (new sinks
of the clock tree) and the removed gates.

Limits of the stage
-------------------

* Legalization took a new register up to about 86 um (base) and 57 um (final)
  from its target, since the rows around the register file have no free
  site nearer. The new paths still meet timing after the repair.
* The new registers' resets hang on one buffer that repair added below an
  existing leaf of the reset tree. Their recovery slack at the slow corner
  is +1.22 ns (base) and +3.28 ns (final) in the stage's own report. The
  release's reset tree, a chain of repair buffers whose worst recovery path
  sign-off reads at about +0.33 ns, is left as it is, since building it on
  purpose would change the released layout.
* The ``scan_en`` and ``test_mode`` trees stay as the release repaired them.
  The new loads on them are repaired with the test controls free, and
  sign-off's electrical check judges their slew.
* The comparison is a simulation. The equivalence check of the ECO layout
  against the patched RTL is the proof.
