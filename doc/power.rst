Power checks
============

Sign-off judges the chip's power and static IR drop on the workload run, but
two targets of the specification are measured by the project's own scripts:
the idle ratio, which needs two windows of the sustained run, and the current
density of every power-grid segment, which sign-off leaves to its user.

=================  ==========================  ======================================
check              make target                 script
=================  ==========================  ======================================
idle ratio         ``idle-ratio``              ``scripts/idle_ratio.py``
                   ``idle-ratio-routed``
grid current       ``grid-em``                 ``scripts/grid_em.py``
                   ``grid-em-cases``
=================  ==========================  ======================================

Both print a ``FIGURE`` line and exit non-zero on a miss, and also on any file
that is missing, cut short or cannot be parsed.

Idle ratio
----------

Between hops every core clock gate is closed (Specification, Clock gating), and
standard-cell power must then stay at or below 15% of its full-load value on
the sustained run.

Activity
~~~~~~~~

The sustained run of the chip testbench (``+test=sustained``) is simulated
unchanged under ``tests/power/power_harness.sv``, which instantiates
``arnprior_tb`` and writes one SAIF file for each window through the C++ main
``tests/power/power_main.cpp``. The run is built in the simulator's cycle-based
mode on a gate-level netlist, with the kit's SRAM and pad models and with
zero-delay standard-cell models that ``tests/power/cell_models.py`` writes from
the typical Liberty. The bench must end on ``BENCH PASS`` for the figure to
count.

The simulator's SAIF counts time from zero and not from the opening of the
file, so the script rebases ``DURATION`` and ``T0`` of every net on the
window's own start and checks that ``T0 + T1`` equals the window for each of
them.

Windows
~~~~~~~

=========  ==================================================================
window     extent
=========  ==================================================================
full load  from the first ``core_clk`` edge at which the snapshot of the third
           processed hop is busy, to the rise of ``report_ready`` for that hop
idle       from that rise, for the same length
=========  ==================================================================

The script refuses the windows unless every one of these holds: the full-load
window starts on a snapshot and ends on a report, both windows have the same
length, the sequencer is not busy and all five clock enables are low when the
idle window opens and stay so throughout, no hop ends and no snapshot starts
inside it, and a hop ends after it. The hop is chosen with ``POWER_HOP`` (3 by
default), since hops 1 and 2 carry the start of the run.

Power
~~~~~

Each window is analysed by OpenSTA (``scripts/power_window.tcl``) with the
typical-corner Liberty (1.2 V, 25 C) of the standard cells, pads and SRAMs,
``constraints/func.sdc`` and the window's SAIF. Standard-cell power is the sum
of the Sequential, Combinational and Clock groups of ``report_power``; the
Macro and Pad groups are reported but not counted. At least 95% of the
netlist's pins must take their activity from the file.

The synthesized netlist has no clock tree, so each clock pin hangs on one net
from its pad or clock gate, with a slew of about 7 ns. Liberty charges that
slew to every flip-flop's internal power, and a first analysis gave 21.2%
because of it. The analysis of that netlist therefore assigns every ``CLK``
pin the mean clock-pin slew of the routed layout at the typical corner,
0.05 ns (``POWER_CLOCK_TRANSITION``). The routed netlist needs no such
setting, as it has its tree and its extracted parasitics.

The routed netlist is flat, with names that hold ``/``, which the SAIF reader
refuses even when escaped. ``idle-ratio-routed`` simulates it with the windows
found on the synthesized netlist (the harness's ``POWER_FIXED_WINDOWS``),
requires every ``report_ready`` rise to come at the same time as in that run,
and writes ``/`` as ``.`` in the names of the activity, the netlist and the
parasitics alike.

Results
~~~~~~~

Run on the synthesized netlist of ``build/flow/synth`` (104,267 cells) and on
the routed layout ``build/backend/final.def`` as exported by sign-off, with its
typical-corner SPEF. Power is in mW. Both simulations passed the bench with a
report latency of 12,612 cycles, as on the RTL.

========================  ============  ============  ============
window                    cells         cells         idle ratio
                          full load     idle
========================  ============  ============  ============
synthesized netlist       187.54        18.25         9.73%
routed, with parasitics   217.81        20.54         9.43%
========================  ============  ============  ============

The windows are 81,874.5 ns long (12,576 core cycles), full load from
1,657,113.990 ns and idle from 1,738,988.503 ns. On the routed netlist the idle
power is 12.8 mW of flip-flops on the free-running clock and 7.6 mW of clock
tree. By unit, the register file takes 3.5 mW of the idle power, the sample
writer 3.3, the grid 2.4, the snapshot 2.1 and the frame buffer 1.1.

Two bad inputs were seen to fail. With the clock gates forced open through
``scan_en`` for the idle window (``POWER_PLUSARGS=+gates_open``) the ratio is
90.5% and the target exits non-zero. With the idle SAIF cut to 30 MB the script
stops at the unparsed net line where the file ends.

Not covered
~~~~~~~~~~~

Activity comes from zero-delay simulation, so glitch power is left out. The
figures are at the typical corner only. The synthesized netlist has no scan
multiplexers, no placement buffers and no wire load. The windows are those of
hop 3; other hops do the same work on other samples.

Grid current density
--------------------

Sign-off's ``ir`` check solves each supply net at the workload's full-load
power and writes ``ir/NET.current.csv``, one row for each segment of its
resistor network:

=================  ====================================================
column             content
=================  ====================================================
1 to 3             layer and position (um) of one node
4 to 6             layer and position (um) of the other node
7                  current in amperes
=================  ====================================================

A segment with both nodes on one layer is a piece of wire. Its width is that
of the widest special wire of the net in the layout's DEF that holds both
nodes and runs along the segment, and its limit is the layer's
``DCCURRENTDENSITY`` in the technology LEF times that width. A segment between
two layers is a via. Its cuts are those of the via array placed nearest to the
node (within 5 um), and its limit is the cut layer's current per cut times
that count. A segment that lies on no wire or via of the DEF is inside a
cell's or macro's supply pin, or on a via's landing metal. It is taken at the
layer's minimum width, or as one cut, which no metal there can be narrower
than.

============  ================  ============  ================
layer         limit (mA/um)     cut layer     limit (mA/cut)
============  ================  ============  ================
Metal1        1                 Via1 to Via4  0.4
Metal2 to 5   2                 TopVia1       1.4
TopMetal1     15                TopVia2       10
TopMetal2     16
============  ================  ============  ================

The script fails on any segment over its limit, on a layer without a limit or
a minimum width in the LEF, on a row that does not parse, and on a net file or
DEF that is missing or empty.

Results
~~~~~~~

``signoff run ... --only power,ir`` on the routed layout gave 252.7 mW on the
workload window and a static drop of 0.13% (1.55 mV). ``grid-em`` on its
1,351,473 segments of ``VDD`` and ``VSS``:

===================================  ===========  ===================================
figure                               share        where
===================================  ===========  ===================================
worst segment                        64.6%        0.103 mA in a Metal1 supply pin,
                                                  taken at 0.16 um
worst segment of the grid's own      38.4%        0.169 mA in a Metal1 rail, 0.44 um
wires and vias
Metal5                               20.8%
vias, Via1 to Via4                   3.6%
TopMetal1                            0.7%
===================================  ===========  ===================================

``FIGURE em_worst_pct`` is the first row. About 187,000 segments lie in supply
pins or on landings and are taken at minimum width, so that figure is an upper
bound.

``grid-em-cases`` runs the script on the cases in ``tests/cases/grid_em``: a
grid within its limits (75%, passes), one Metal5 segment at 125% of its limit,
a current that does not parse, and a LEF whose TopMetal1 has no limit. The last
three must fail, and do.

Not covered
~~~~~~~~~~~

Sign-off feeds each net at its pin shapes on TopMetal2 as ideal sources, so no
current is computed in TopMetal2, in the core ring or in the pads. With the
210 mA of each rail shared by four supply pads, a pad's feed into the 10 um
TopMetal1 and TopMetal2 ring carries at most about 53 mA against a limit of
150 to 160 mA, an estimate and not a measurement. The limits are DC averages
and the currents those of the full-load window; no RMS or peak limit is
checked.
