# Arnprior-SSL

Arnprior-SSL is a talker localizer for conferencing cameras. Eight microphones
arrive as 12-bit samples at 16 kHz on one TDM port. On every 10 ms hop whose
short-term energy passes a threshold, two transform lanes compute the 28
GCC-PHAT pair correlations of a 512-sample frame, a grid engine scores 1,024
points in azimuth, elevation and range, and a tracker reports the talker's
position over a daisy-chained register ring. The chip is one flat level in
IHP SG13G2 at 153.6 MHz, with 20 SRAM macros and its pad ring.

![routed layout](runs/route-2920-h.png)

The plan is in [doc/specification.rst](doc/specification.rst), the pins,
registers and report in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). The tools behind each step, and
their versions, are in [tools/README.rst](tools/README.rst).

## Targets and results

The base revision (`TALKERS = 1`, `LANES = 2`) is **not signed off**: the
whole sign-off run signoff-full-1 passed 24 checks and failed `rtl`, `crossings`,
`routing`, `drc`, the die goal and `record`, and the open items stand in
[signoff/pending](signoff/pending) with their figures. Every figure names the
run or test that gave it; runs are recorded in [runs/runs.csv](runs/runs.csv)
and the records beside it. The layout of signoff-full-1 was built at commit
cb1b38c from the netlist synthesized for run place-2920-h.

| target | requirement | measured | run |
|---|---|---|---|
| report latency | at most 15,360 cycles | 12,612 cycles | bench `test=sustained`, signoff-full-1 (cb1b38c) |
| bit-exact reports | every report equals the model's | 8 of 8 bench runs, 16 of 16 gate-level runs | signoff-full-1 bench, gatesim (cb1b38c) |
| coverage | 90% of lines and branches | 98.4% lines, 97.9% branches | signoff-full-1 coverage (cb1b38c) |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | signoff-full-1 mutants (cb1b38c) |
| size | about 98,000 cells | 103,850 cells (100,760 without buffers and ties) | synth-first (8d74c7b) |
| standard-cell area | 61% utilization | 1.703 mm2, 1.969 mm2 scan-inserted | synth-first (8d74c7b) |
| die | square, at most 7 mm2 | 2,920 um side, 8.53 mm2 (open) | signoff-full-1 goals (cb1b38c) |
| SRAM area | about 1.34 mm2 | 1.612 mm2 (kit macros) | floorplan chapter |
| setup, 153.6 MHz, slow corner | no negative slack | +0.031 ns func, +3.67 ns shift | signoff-full-1 slack (cb1b38c) |
| hold, slow and fast | no negative slack | +0.129 ns (fast), +0.406 ns (slow) | signoff-full-1 slack (cb1b38c) |
| clock insertion from the pad | at most 3.5 ns | 3.30 ns own report, 4.04 ns on the make-built layout (open); 2.20 ns mean latency by sign-off | route-2920-h, signoff-2920-h-2 (87f53e8) |
| clock skew | at most 0.6 ns | 0.24 ns own report; 0.263 ns by sign-off | route-2920-h, signoff-2920-h-2 (87f53e8) |
| idle power | at most 15% of full load | 9.73% (synthesized netlist), 9.43% (routed) | `make idle-ratio` (8b21edf) |
| static IR drop | at most 3% a rail | 0.10% VDD, 0.09% VSS | signoff-full-1 ir (cb1b38c) |
| grid current density | within DC limits | worst segment at 64.6% of its limit | `make grid-em` (8b21edf) |
| equivalence | final netlist equals the RTL | proved (equiv); rtl check open | signoff-full-1 equiv, rtl (cb1b38c) |
| LVS | clean | 27 of 27 items | signoff-full-1 lvs (cb1b38c); signoff-flow2-1 (144c4e0) |
| DRC | clean | density rules open (metal fill only); every other deck, extra rules included, clean | signoff-full-1 drc (cb1b38c) |

Flat timing across a hierarchy does not apply: the chip is one level.

## What is closed and open

Closed: the specification and interface, the bit-exact reference model, the
RTL of every unit at full size with all 20 macros, the self-checking
testbench, constraints for the functional and shift modes, scan (eight chains
of 18,465 flip-flops, shifted in simulation), the clock tree, routing with no
router violation, GDS with seal ring, timing in both modes at every corner,
power, IR drop, LVS, and the own checks (floorplan, clock report, idle ratio,
grid current density, reset check, scan shift, equivalence).

Open, with their rows in [signoff/pending](signoff/pending):

- the die exceeds 7 mm2 at 61% utilization (8.53 mm2);
- the rtl check pairs 88 registers wrongly where synthesis joins registers
  that hold the same value;
- the density rules of DRC on the signed layout, whose GDS had metal fill
  only; the own tiled fill now in the flow passes the kit's density deck on a
  copy of it, and has not been through sign-off;
- the own clock report reads 4.04 ns of insertion on the layout that make
  rebuilds, against 3.30 ns on the hand-run layout of signoff-full-1.

The crossings and routing failures of signoff-full-1 are fixed in the
configuration and the final stage; a check of each on its own passed
(runs signoff-fix-1 and signoff-routing-1), and routing and LVS pass on the
layout that make rebuilds (run signoff-flow2-1). The whole run has not been
repeated since.

## RTL freeze

The RTL is frozen at commit bf1e60c, the last change to rtl/. The die is
derived in the floorplan chapter from 61% of the measured scan-inserted cell
area: 1.969 mm2 / 0.61 + 1.612 mm2 of macros gives a core of 4.84 mm2, about
2,200 um square, and with the core ring and the 320 um pad ring a die of
2,920 um (8.53 mm2), which exceeds the 7 mm2 of the specification. A later
RTL change needs a reason from a report, a review or a failing test.

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the flow platforms
under `$FLOW_HOME`, Verilator, Python 3 with numpy and pytest, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. `build/` is a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `make test` | model tests, unit tests and the chip testbench |
| `make flow` | synthesis and layout through placement, with a picture |
| `make gds` | clock tree, routing, both ECO rounds and the GDS |
| `make ci` | the checks that continuous integration runs (`.ci/run`) |

The test command of this repository is `bash .ci/run`.
