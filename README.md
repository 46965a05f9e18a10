# Arnprior-SSL

Arnprior-SSL is a talker localizer for conferencing cameras. Eight microphones
arrive as 12-bit samples at 16 kHz on one TDM port. On every 10 ms hop whose
short-term energy passes a threshold, two transform lanes compute the 28
GCC-PHAT pair correlations of a 512-sample frame, a grid engine scores 1,024
points in azimuth, elevation and range, and a tracker reports the talker's
position over a daisy-chained register ring. The final revision keeps two
candidates apart and tracks two talkers. The chip is one flat level in IHP
SG13G2 at 153.6 MHz, with 20 SRAM macros and its pad ring, on a die of
2,782 um square.

![routed base layout](runs/route-2782.png)

The plan is in [doc/specification.rst](doc/specification.rst), the pins,
registers and report in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), the reviews of the plan in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The tools behind each
step, and their versions, are in [tools/README.rst](tools/README.rst).

## Targets and results

Both revisions share the die, pads, macro rows, power grid and clock structure.
The base revision (`TALKERS = 1`) had one whole sign-off run,
signoff-full-2, on the layout that make built from a clean folder at commit
34f9dee: SIGNOFF FAIL, with 27 checks passed, `drc` and `record` failed and
the die goal open. The final revision (`TALKERS = 2`) was built the same
way at commit 6928737 and has had every check but DRC (runs signoff-dual-1,
signoff-dual-2 and signoff-dual-lvs); it has had no whole run. Every figure names
the run that gave it; runs are recorded in [runs/runs.csv](runs/runs.csv) and
the records beside it. The runs flow, signoff-full-2 and record-2782 are of
commit 34f9dee, the runs dual, signoff-dual-1, signoff-dual-2 and
signoff-dual-lvs of commit 6928737, and run place-dual of the region table
committed in 6928737.

| target | requirement | base, `TALKERS = 1` | final, `TALKERS = 2` |
|---|---|---|---|
| report latency | at most 15,360 cycles | 12,612 cycles (signoff-full-2 bench) | 12,628 cycles (signoff-dual-1 bench) |
| bit-exact reports | every report equals the model's | 13 of 13 bench items, 16 of 16 gate-level runs (signoff-full-2) | 15 of 15 bench items, 20 of 20 gate-level runs (signoff-dual-1) |
| coverage | 90% of lines and branches | 98.4% lines, 98.0% branches (signoff-full-2) | 98.3% lines, 98.0% branches (signoff-dual-1) |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (signoff-full-2); every survivor answered by a unit test or proof | 27 of 30, 17 of 20 (signoff-dual-1); both new survivors answered by unit tests |
| size | about 98,000 and 106,000 cells | 104,098 cells (flow) | 109,502 cells (dual) |
| die | square, at most 7 mm2 | 2,782 um, 7.74 mm2 (open, three attempts) | same outline |
| utilization | 61% and about 66% | 60.9% scan-inserted, 63.6% placed (flow) | 63.8% scan-inserted, 66.5% placed (place-dual) |
| setup, slow corner | no negative slack | +0.113 ns func (signoff-full-2) | +0.034 ns func (signoff-dual-2) |
| hold, slow and fast | no negative slack | +0.052 ns (signoff-full-2) | +0.054 ns (signoff-dual-2) |
| clock insertion from the pad | at most 3.5 ns | 2.688 ns at slow (own report, flow) | 2.695 ns at slow (own report, dual) |
| clock skew | at most 0.6 ns | 0.231 ns (own report, flow) | 0.315 ns (own report, dual) |
| idle power | at most 15% of full load | 9.73% (own check, flow's netlist) | 10.29% (own check, dual's netlist) |
| static IR drop | at most 3% a rail | 0.12% VDD, 0.13% VSS (signoff-full-2) | 0.12% VDD, 0.10% VSS (signoff-dual-2) |
| grid current density | within DC limits | worst segment at 59.8% of its limit (own check on signoff-full-2) | worst segment at 55.9% of its limit (own check on signoff-dual-2) |
| equivalence | final netlist equals the RTL | proved (signoff-full-2 equiv, rtl; own check) | proved (signoff-dual-1 equiv, rtl; own check) |
| LVS | clean | 27 of 27 items (signoff-full-2) | 27 of 27 items (signoff-dual-lvs) |
| DRC | clean, density included | density rules pass; 2,899 Metal2 fillers over 5 um, 35 off grid (fill mended since, not re-run) and 43 pads under the recommended 25 um from the seal ring (open) (signoff-full-2) | not run |

The flow folders are `build/flow` (base) and `build/dual` (final); the own
checks are `make clock-report`, `make idle-ratio`, `make grid-em`,
`make scan-sim`, `make equiv` and `make check-floorplan` on them.

## What is closed and open

Closed on the base: every sign-off check of signoff-full-2 but those listed
below, among them rtl, crossings and routing, which failed in the first whole
run, and the density rules; and the own checks (floorplan, route check, clock
report, scan shift, equivalence, four-state reset check on the synthesized
netlist, idle ratio, grid current density). The figures of the record check
were written after the run (run record-2782).

Open, with their rows in [signoff/pending](signoff/pending):

- the die of 7.74 mm2 is over the 7 mm2 of the specification after three
  attempts (delay lines as scan segments, the ring at the kit's minimum, the
  lanes' arithmetic); the lanes hold 81% of the cell area and the kit's macros
  are 0.27 mm2 over the specification's estimate (doc/floorplan.rst);
- DRC on the base: the seal ring stands 7.6 um from the bond pads, which meets
  rule Pad.d but not the recommended Pad.dR (25 um) that sign-off also holds;
  meeting it needs a seal-ring offset of 61.4 um and a die of 2,818 um
  (7.94 mm2), which was not rebuilt; and the free-form Metal2 fill of the run's
  GDS broke M2Fil.a2 and the 5 nm grid, which the fill now avoids (own check)
  but sign-off's DRC has not seen since;
- two faults found by the review of the scan segments (doc/design_review.rst,
  S6 and S18): every clock gate's test enable takes `scan_en` or `test_mode`,
  so a stuck gate enable escapes scan test, and six chains end on a flip-flop
  without reset, so `scan_out` is unknown after reset on the stitched netlist;
- the final revision has had no whole sign-off run and no DRC; its GDS has
  the fill of the base's whole run, before the mend.

Release 1.0 is not declared: it needs both revisions signed off in one outline.

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the flow platforms
under `$FLOW_HOME`, Verilator, Python 3 with numpy and pytest, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. `build/` is a link to a folder outside the checkout.
`TALKERS=2` selects the final revision; build it into its own folder with
`BUILD=build/dual`.

| command | what it does |
|---|---|
| `make test` | model tests, unit tests and the chip testbench |
| `make flow` | synthesis and layout through placement, with a picture |
| `make gds` | clock tree, routing, both ECO rounds and the GDS |
| `make views` | hand-off views of a build folder: GDS, LEF, Liberty, netlists, SPEF, SDC |
| `make signoff` | both revisions from a clean checkout to GDS, their whole sign-off runs and the own checks |
| `make ci` | the checks that continuous integration runs (`.ci/run`) |

The test command of this repository is `bash .ci/run`.
