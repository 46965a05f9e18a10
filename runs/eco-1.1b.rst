eco-1.1b: release 1.1's ECO layouts with the frame guard
=========================================================

Both release 1.0 layouts were rebuilt by make from an empty build folder (8
threads) with the ``final.def`` SHA-256 of record release-e25c41d
(6b5c9f8c917053ad base, 6ca55959ad12c527 final), after the comment change in
``constraints/func.sdc``. ``make eco-layout`` then built the ECO layouts of
commit dd83ede, with both patches (``eco/event_ready.patch`` and
``eco/frame_guard.patch``), into ``build/eco`` (``final.def`` 08098564d3a249bd)
and ``build/dual_eco`` (91c0b6e1d8980348). The sign-off command was version
1.6d. Commit 920cc37 rewrote a walk of ``scripts/eco_patch.py``; run on the same
netlists it writes the same ``patch.tcl`` and report for both revisions, byte
for byte. The ECO layouts were not built again after it. The pictures are ``eco-1.1b.png`` (base) and ``eco-1.1b-dual.png``
(final), written by ``make eco-picture``, with the added cells in blue.

Patch and cones
---------------

The frame guard changes every register that the frame crossing's edge
detector reaches: the 96 ``holding`` bits, ``drop_count[12:0]`` and ``held``.
With the three endpoints of ``event_ready`` that makes 113 in each revision.

=============================================  =========  =========
item (``patch_report.txt``, stage summary)     base       final
=============================================  =========  =========
endpoints changed                              113        113
endpoints mended by moving loads               112        110
nets whose loads move                          5          1
gates copied from the patched netlist          40         41
registers added                                5          5
clock leaf buffers added                       2          4
repair buffers                                 6          20
cells added                                    53         70
cells removed                                  12         14
cells resized, cells moved                     0, 0       0, 0
nets with changed pins                         121        144
router violations                              0          0
scan flip-flops on the chains                  18,422     19,153
=============================================  =========  =========

In the final revision the one move takes the single load of the crossing's
XOR to a new AND with the settle count, and 3 gates are copied in the sample
writer (38 in the register file). In the base the moves land on gates further
down, and 15 gates are copied in the sample writer, among them the edge
detector's XNOR and the saturating ``drop_count`` compare behind the moved
nets (25 in the register file). The settle-count registers join chain 0
in both revisions, the event registers chain 4 (base) and 5 (final).

Timing in the stage's own extraction (nominal RC): setup +0.166 ns and hold
+0.046 ns (base), +0.191 ns and +0.053 ns (final). Worst recovery of a new
register: +1.47 ns (base) and +1.26 ns (final).

Failures on the way
-------------------

Each was found in a check or by reading the stage's output, mended in the
stage or the flow, and both layouts built again:

* Copying each changed endpoint's cone copied about 200 gates in the final
  revision. The load moves replaced it.
* The first moves built their table of reusable nets from the values after
  the moves, so a moved net's own driver was offered for the new logic, and
  some loads were moved back onto their own net (seen in ``patch.tcl``). In
  the same build a new cone was fed from behind the loads that it drives, and
  sign-off's ``structure`` check found a loop of three released gates in the
  base's sample writer. Moved nets now keep their old values in the table,
  and nets behind a moved net are never reused.
* Buffering for fanout on a touched net shifted a released buffer by one site
  (``cells moved: 1``, final). Released cells are now firm during repair.
* A new register on the net below the clock root buffer, which feeds clock
  gates and so was taken for a leaf, saw its clock 1.5 ns early and failed
  recovery by 0.23 ns. Nets that feed clock gates are no longer leaves.
* The nearest leaf with room for a new register lay about 500 um away, and
  the clock slew at it rose to 420.8 ps (limit 150). With leaves taken
  within 60 um whatever their load, three leaves went past the fanout limit
  of 8 (electrical check, 11 and 10). The stage now adds a leaf buffer on
  the nearest parent net with room where no leaf nearby has room.
* Sign-off's ``equiv`` check of the base layout against the full patched
  synthesis left 14 registers of lane 1 (``window_re``) undecided, twice,
  since synthesis had mapped the unchanged lanes a little differently. The
  ECO's netlist now takes unchanged units from the release, and ``equiv``
  passes in 84 s (base) and 90 s (final). A proof of the patched RTL against
  that merged netlist, with either synthesis' stages as hints, did not end
  within the own check's 600 s budget, so the own check proves the RTL
  against the full patched synthesis and the layout against the merged one.

Sign-off, partial runs
----------------------

On these layouts (runs eco_part and dual_eco_part, ``--only lock,design,
structure,crossings,equiv,rtl,frozen,goals,parasitics,slack,electrical,clocks,
corners,sdc,constrained,exceptions,placement,routing,antenna,size,gatesim``,
then eco_part2 and dual_eco_part2 for equiv on the merged netlist)::

   both  PASS lock, design, size, placement, structure, crossings (10 of 10),
              antenna, parasitics, electrical (19 of 19), corners, slack
              (36 of 36), frozen (7 of 7), sdc, constrained, clocks (19 of
              19), exceptions, routing (6 of 6), rtl (7 of 7), equiv
         gatesim  20 of 20 (base), 24 of 24 (final)
         goals    the ECO's five pass; the die goal is open (pending row)

Figures: setup slack +0.034 ns (base) and +0.040 ns (final), hold +0.051
and +0.057 ns, nets_rerouted 581 and 959, cells_added 53 and 70,
cells_removed 12 and 14, cells_moved and cells_resized 0. The base's worst
setup path is now the ECO's own, from ``toggle_seen`` through the new XNOR
and OR to ``holding[49]`` (the XNOR drives 143 fF at 1.84 ns slew, since
legalization took the new gates up to 176 um from their targets). The final
revision's worst is the release's reset chain to ``u_toggle_sync.q``, whose
last buffer now also drives the settle count.

Sign-off, whole run of the base
-------------------------------

``make signoff SIGNOFF_RECORD=--record`` ran the base's half first: the whole
run ``signoff run signoff/arnprior_eco.toml --record`` on the layout above,
then its own checks. The run took 2 h 13 min, DRC 7,192 s of it::

   SIGNOFF OPEN arnprior_eco (not signed off): 29 passed; open: goals;
   not applicable: rebuilt, levels, faults, record
   fail die_area_um2: 7.9411e+06 (at most 7e+06) [open: ...]
   N/A  record  17 figures were written to runs/signoff.csv, not compared

The 29 are lock, design (14 of 14), size, bench (15 of 15), placement, grid
(15 of 15), structure, antenna, crossings (10 of 10), parasitics, electrical
(19 of 19), corners, slack (36 of 36), equiv, macros (19 of 19), clocks (19
of 19), constrained, sdc (22 of 22), exceptions, coverage, mutants (five
survivors, each in the table of survivors that tb/README.rst answers:
enable_lane, a clock gate's test enable, an SRAM read register, the
core-ready synchronizer and fft512's chained), gatesim (20 of 20), frozen (7
of 7), power (258.65 mW), routing (6 of 6), ir (0.17%), rtl (7 of 7), lvs
(27 of 27) and drc (3 of 3). Report latency 12,612 cycles, setup +0.034 ns,
hold +0.051 ns.

The base's own checks (``make eco-checks``) all passed: floorplan check,
route check, clock report (``core_clk`` insertion 2.710 ns, skew 0.337 ns at
the slow corner; the latest pin is ``settle_count[1]`` on an added leaf
buffer), scan shift through 18,422 of 18,422 flip-flops, equivalence (patched
RTL to patched synthesis in 32 s, layout to the ECO's netlist in 2 s), the
four-state reset check on the RTL, the ECO's netlist and the stitched
netlist, grid current density (worst segment at 47.7% of its limit, Metal1,
VSS), idle ratio 9.76%, and drawn antennas (31 rules without a marker).

The final revision's whole run (``signoff run signoff/arnprior_dual_eco.toml
--record``) started after the base's half. When this record was written, 28
minutes in, LVS, DRC and the project checks were still running, and these had
passed::

   PASS lock, design (14 of 14), size, placement, bench (17 of 17), grid (15
        of 15), antenna, structure, crossings (10 of 10), parasitics,
        electrical (19 of 19), slack (36 of 36), corners, equiv, macros (19
        of 19), constrained, clocks (19 of 19), sdc (22 of 22), exceptions,
        coverage, frozen (7 of 7), gatesim (24 of 24), mutants (five
        survivors, each in tb/README.rst's table: enable_lane, track_assign,
        a clock gate's test enable, fft512's chained, second_found), power,
        ir, routing (6 of 6), rtl (7 of 7)

The run ends with the session that started it, so it has no verdict.

Own checks
----------

Final revision (``make eco-checks``, without grid-em, idle ratio and
antennas): floorplan check pass, route check pass (0 router markers, no
open net, slack as above), clock report ``core_clk`` insertion 2.445 ns and
skew 0.222 ns at the slow corner (limits 3.5 and 0.6), scan shift through
19,153 of 19,153 flip-flops pass, equivalence (patched RTL to patched
synthesis in 43 s, layout to the ECO's netlist in 4 s) pass, four-state reset
check on the RTL, the ECO's netlist and the stitched netlist pass.

Final revision: idle ratio of the ECO's netlist 10.31% of full load.

Final revision, drawn antennas with the kit's deck made stricter: 31 rules
without a marker.

A second build of the base's ECO from an empty folder
(``make eco-layout ECO_BUILD=build/eco_repeat``: synthesis of the patched
copy, the merged netlist, the patch, the stage and the GDS) gave the same
netlist, ``patch.tcl``, ``final.def`` and ``final.v`` (SHA-256) and a
byte-identical ``final.odb``.

The bench of the patch (``signoff run ... --only lock,design,bench``) passed
16 of 16 items on the base before ``core_held_frames`` was folded into
``event_resets``; the folded ``event_resets`` passed alone in both revisions
(1,325,802 and 1,330,218 cycles).
