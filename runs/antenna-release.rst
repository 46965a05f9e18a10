antenna-release: drawn antennas of both revisions, kit deck made stricter
=========================================================================

``make antenna-strict`` (commit 11e8d3f) ran on the final GDS of each
revision, built from a clean checkout of commit 1cb172f: the base's
``build/flow/final.gds`` and, with ``TALKERS=2 BUILD=build/dual``, the final
revision's. These are the layouts that runs signoff-2818b and
signoff-dual-2818-whole signed (same DEF and netlist; GDS equal but for time
stamps).

The check runs the kit's antenna deck, changed at run time in the build folder
so that a net's ratio is counted layer by layer and a diode counts only where
it is joined at that layer, and fails on any marker. Before these runs,
``make antenna-strict-test`` gave the deck a small GDS with one gate on a
300 um Metal1 wire and no diode: it reported ``Ant.b`` markers at Metal1 and
above, and the test passed.

========================  ==================  ==================
                          base                final revision
========================  ==================  ==================
rules in the report       31                  31
markers                   0                   0
time, 4 threads           1 h 3 min           1 h 3 min
peak memory               7.0 GB              7.5 GB
========================  ==================  ==================

Both ran alongside sign-off runs (the final revision's whole run, then the
base's run under ``make signoff``). ``make signoff`` does not include this
check; it is run by hand on a build folder.
