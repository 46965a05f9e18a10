dual: the final revision in the base outline
============================================

Make built the final revision (``make gds TALKERS=2 BUILD=build/dual``) from a
clean folder at commit 6928737, with the base's die, pads, macro rows, power
grid and clock tree settings and the final revision's region table
(``flow/regions_dual.tcl``, run place-dual).

Synthesis gives 109,502 cells and 19,148 registers, 5.2% and 4.0% more than the
base (104,098 and 18,417). Every flip-flop is on a chain: 3,125 to 3,141 on each
``core_clk`` chain.

==================================  ================  ================
figure                              base (flow)       final (dual)
==================================  ================  ================
cells at synthesis                  104,098           109,502
placed cells                        1.951 mm2         2.038 mm2
placed utilization                  63.6%             66.5%
routed cells                        2.031 mm2         2.115 mm2
last ECO round, slow setup          +0.219 ns         +0.187 ns
last ECO round, fast hold           +0.048 ns         +0.051 ns
shift mode, slow setup              +3.367 ns         +2.012 ns
router violations, unrouted nets    0, 0              0, 0
core_clk insertion / skew, slow     2.688 / 0.231 ns  2.695 / 0.315 ns
floorplan check                     pass              pass (69% limit)
scan shift, every chain             pass              pass
equivalence with the RTL            proved            proved
==================================  ================  ================

The slack figures are the flow's own, on sign-off's parasitics of the first ECO
round (route check). The floorplan check holds the final revision to a placed
utilization of 69%, the base's buffering of 66% of scan-inserted cells.

The skew of ``core_clk`` rises from 0.231 to 0.315 ns because the grid region
now reaches beside row 3 and the trackers sit 80 um further west, so the tree's
leaves spread further from the root gates. It stays within the 0.6 ns of the
specification.
