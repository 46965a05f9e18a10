# Arnprior-SSL

Arnprior-SSL is a talker localizer for conferencing cameras. Eight microphones
arrive as 12-bit samples at 16 kHz on one TDM port. On every 10 ms hop whose
short-term energy passes a threshold, two transform lanes compute the 28
GCC-PHAT pair correlations of a 512-sample frame, a grid engine scores 1,024
points in azimuth, elevation and range, and a tracker reports the talker's
position over a daisy-chained register ring. The chip is one flat level in
IHP SG13G2 at 153.6 MHz, with 20 SRAM macros and its pad ring.

![placed layout](runs/place-2920-h.png)

The plan is in [doc/specification.rst](doc/specification.rst), the pins,
registers and report in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). The tools behind each step, and
their versions, are in [tools/README.rst](tools/README.rst).

## Targets and results

The base revision (`TALKERS = 1`, `LANES = 2`) is not signed off. Every
figure names the run or test that gave it; runs are recorded in
[runs/runs.csv](runs/runs.csv).

| target | requirement | measured | run, commit |
|---|---|---|---|
| report latency | at most 15,360 cycles | 12,612 cycles | bench `test=sustained`, 1893073 |
| bit-exact reports | every report equals the model's | 8 of 8 bench runs pass | `signoff --only lock,design,bench`, c150258 |
| size | about 98,000 cells | 103,850 cells (100,760 without buffers and ties) | synth-first, 8d74c7b |
| standard-cell area | 61% utilization on the base | 1.703 mm2, 1.969 mm2 with scan | synth-first, 8d74c7b |
| die | square, at most 7 mm2 | 2,920 um side, 8.53 mm2 (open) | place-2920-b, 8d74c7b |
| SRAM area | about 1.34 mm2 | 1.612 mm2 (kit macros as placed) | floorplan |
| setup at 153.6 MHz, slow corner | no negative slack | -0.00 ns after placement, ideal clocks | place-2920-h, f0c3751 |
| hold, slow and fast | no negative slack | not yet measured after the clock tree | |
| clock insertion, skew | at most 3.5 ns, 0.6 ns | not yet measured | |
| idle power | at most 15% of full load | not yet measured | |
| static IR drop | at most 3% a rail | not yet measured | |
| DRC, LVS | clean | not yet run | |

## What is closed and open

Closed: the specification and interface, the bit-exact reference model, the
RTL of every unit at full size with all 20 macros, the self-checking
testbench (eight runs, all passing on the RTL), constraints for the
functional and shift modes, and the flow through scan stitching and
placement, which passes sign-off's early checks.

Open: the die exceeds 7 mm2 at 61% utilization, the clock tree, routing, GDS and the whole sign-off run. Open items stand in
[signoff/pending](signoff/pending) with their
figures.

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the flow platforms
under `$FLOW_HOME`, Verilator, Python 3 with numpy and pytest, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. `build/` is a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `make test` | model tests, unit tests and the chip testbench |
| `make flow` | synthesis and layout through placement, with a picture |
| `make ci` | the checks that continuous integration runs (`.ci/run`) |

The test command of this repository is `bash .ci/run`.
