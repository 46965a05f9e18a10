eco-1.1: release 1.1's ECO layouts of both revisions
====================================================

Both release 1.0 layouts were rebuilt by make from a clean build folder (8
threads) with the ``final.def`` SHA-256 of record release-e25c41d
(6b5c9f8c917053ad base, 6ca55959ad12c527 final). ``make eco-layout`` then
built the ECO layouts of commit 10ef2c3 into ``build/eco`` (``final.def``
425bf71b0e42fa32) and ``build/dual_eco`` (054c8f3831ddb0ec). The sign-off
command was version 1.6d.

Patch and cones
---------------

``scripts/eco_patch.py`` found three changed endpoints in each revision, the
``D`` pins of ``response_data[1]``, ``response_data[2]`` and the ring node's
``u_unread_sync.stage``, and the three new registers. The stage's summary
(``reports/functional_eco_summary.txt``):

=====================================  =========  =========
item                                   base       final
=====================================  =========  =========
gates copied from the patched netlist  27         34
nets taken from the layout             42         51
cells added                            35         49
of them repair buffers                 5          12
cells removed                          12         14
cells resized, cells moved             0, 0       0, 0
nets with changed pins                 87         113
router violations                      0          0
new registers on chain                 4          5
=====================================  =========  =========

Sign-off's ``frozen`` check passed 7 of 7 items on both (ports, pins, pin
order, outline, placement, clock tree, listed names) with figures
cells_added 35 and 49, cells_removed 12 and 14, cells_resized 0, cells_moved
0, nets_rerouted 420 and 883. The router routes neighbours of the touched nets
again, so its count is larger than the stage's.

Failures on the way
-------------------

The first layouts showed four faults, each mended in the stage before the
layouts above were built:

* Timing repair on estimated wires worked on released paths and moved one
  released cell by one site (``cells moved: 1``). Repair of design rules alone
  on estimated wires, and of timing on the extracted layout, moved none.
* In sign-off the base's new path ``flags[5]`` to ``ready_flag`` missed setup
  by 0.202 ns and two new pins broke the slew limit (2.593 ns against 2.507),
  where the stage's nominal extraction read +0.21 ns. The stage now repairs
  with 0.4 ns of setup and 15% of each load limit in hand, as the release's
  first repair round does: ``ready_flag`` then reads +0.52 ns in the stage.
* The clock slew at ``event_unread`` was 151.48 ps at the typical corner
  against 150, since legalization had moved it 97 um from the clock leaf
  chosen at its target. The clock leaf is now chosen at the legal place.
* The final revision's first ECO layout failed ``equiv`` and ``rtl`` on
  ``event_unread`` and ``ready_flag``, and gatesim failed both new runs
  (``report_ready is 0, expected 1 after event_ready was set with both flags
  set``). The patch had taken two nets by the names of their drivers in the
  synthesized netlist, but the release's repairs had rewired those buffers
  (``u_core/_2339_``, ``u_core/u_register_file/_1894_``), so in the layout
  they carried other signals. Released nets are now matched on the layout's
  own netlist, and both checks pass.

Sign-off
--------

On the layouts above, runs arnprior_eco_check and arnprior_dual_eco_check
(``--only lock,design,bench,structure,crossings,equiv,rtl,gatesim,
parasitics,slack,electrical,clocks,frozen,goals``)::

   base   PASS lock, design, bench (15 of 15), structure, crossings (10 of 10),
          equiv, parasitics, electrical (19 of 19), slack (36 of 36), frozen,
          clocks (19 of 19), gatesim (20 of 20), rtl (7 of 7)
   final  PASS the same, bench 17 of 17, gatesim 24 of 24
   both   goals: the ECO's own five pass with the bounds above; the two die
          goals measured nothing in a run without the layout checks

The figures of these runs: setup slack +0.121 ns (base) and +0.063 ns
(final), hold +0.051 and +0.057 ns, report latency 12,612 and 12,628
cycles, the same as release 1.0's. The worst paths are the release's.

Run arnprior_eco_part on the base's earlier layout (the one with the setup
miss above) also passed coverage, mutants (the five survivors of release
1.0, the ECO's own mutants all killed), size, placement, macros, grid,
routing, antenna, power (258.59 mW), ir, corners, sdc, constrained and
exceptions. arnprior_dual_eco_part did the same on the final revision's first
layout. These checks were not run again on the layouts above.

Own checks (``make eco-checks``) on the layouts above, both revisions:
floorplan check pass (released placed stage), route check pass, clock report
(``core_clk`` 2.689 ns insertion, 0.319 ns skew base; 2.462 ns, 0.240 ns
final, limits 3.5 and 0.6), scan shift through every chain (18,420 and 19,151
flip-flops, the new chain description), equivalence (RTL to synthesized
netlist, and that to the final netlist, both exit 0), and the four-state
reset check on the RTL, the synthesized and the stitched netlists.

The idle ratio of the base's patched netlist on the patched bench's sustained
run (``make eco-checks ECO_CHECKS=idle-ratio``) is 9.74% of full load, as in
release 1.0 (limit 15%).

Not run
-------

DRC, LVS, the record check and whole sign-off runs of either ECO
configuration; the drawn-antenna check and grid current density on the ECO
layouts, and the final revision's idle ratio; the released bench on the ECO
netlists; and a second build of the ECO stage to show that it repeats
exactly. Those are the open
work of release 1.1 and run in ``make signoff``.
