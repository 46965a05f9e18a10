# Arnprior-SSL

Arnprior-SSL is a talker localizer for conferencing cameras. Eight microphones
arrive as 12-bit samples at 16 kHz on one TDM port. On every 10 ms hop whose
short-term energy passes a threshold, two transform lanes compute the 28
GCC-PHAT pair correlations of a 512-sample frame, a grid engine scores 1,024
points in azimuth, elevation and range, and a tracker reports the talker's
position over a daisy-chained register ring. The final revision keeps two
candidates apart and tracks two talkers. The chip is one flat level in IHP
SG13G2 at 153.6 MHz, with 20 SRAM macros and its pad ring, on a die of
2,818 um square.

![release 1.1 base layout, the cells that the ECO added in blue](runs/eco-1.1b.png)

The plan is in [doc/specification.rst](doc/specification.rst), the pins,
registers and report in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), release 1.1's ECO in
[doc/release_1_1.rst](doc/release_1_1.rst), the reviews of the plan in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The tools behind each
step, and their versions, are in [tools/README.rst](tools/README.rst).

## Release 1.1

Release 1.1 adds ``CONTROL[1]`` (``event_ready``): with it set, ``report_ready``
rises only for reports that start, move or drop a track. It also drops a TDM
frame that completes while the core domain is held in reset, which release
1.0 could take into hop 1 and so end every hop one frame early. Both are a
functional ECO on the released layouts of both revisions. Release 1.0's RTL,
testbench, constraints and flow are unchanged apart from two comments in
`constraints/func.sdc`, and make still rebuilds its layouts bit for bit (the
same ``final.def`` SHA-256 as record release-e25c41d, in run eco-1.1b). The
changes are the patches ``eco/event_ready.patch`` and ``eco/frame_guard.patch``,
applied in order to a copy of the sources, and the scripted stage
``flow/functional_eco.tcl`` on each revision's routed release database
([doc/release_1_1.rst](doc/release_1_1.rst)). `make signoff` signs release 1.1
and `make signoff-1.0` release 1.0.

**Release 1.1 is not declared.** Both halves of its sign-off have now run
whole. `make signoff SIGNOFF_RECORD=--record` on the ECO layouts of commit
dd83ede, with the inputs of commit 22b8d65 (record
[signoff-eco-1.1c](runs/signoff-eco-1.1c.rst)), gave the base and the final
revision SIGNOFF OPEN, each with 29 checks passed and only the die goal open
(DRC clean, LVS 27 of 27); the record check wrote each run's 17 figures to
`runs/signoff.csv` instead of comparing them, and the base's figures came out
as in its first whole run (record eco-1.1b). Every own check of both halves
passed. Open before the declaration: `make signoff` from a clean checkout,
without `--record`, so that the record checks compare the figures with
`runs/signoff.csv`, as release 1.0 was declared (record
[release-e25c41d](runs/release-e25c41d.rst)); it takes about 5 h here.
Commit c5f5a86 then restated two constants of the ECO stage's script; run
again with it, the stage wrote the same databases and DEF byte for byte
(record signoff-eco-1.1c), but make runs the stage again and the new GDS time
stamps make both halves of `make signoff` run again.

| ECO target | base | final |
|---|---|---|
| cells moved | 0 (eco-1.1b) | 0 (eco-1.1b) |
| cells resized | 0 | 0 |
| cells added | 53: 5 registers, 40 gates of the patch's cones, 2 clock leaf buffers, 6 repair buffers | 70: 5 registers, 41 gates, 4 clock leaf buffers, 20 repair buffers |
| cells removed | 12 released gates whose loads moved | 14 |
| nets routed again (sign-off's count) | 581 | 959 |
| frozen: ports, pins, pin order, outline, placement, clock tree | pass | pass |

| release 1.1 figure | base (whole run, signoff-eco-1.1c) | final (whole run, signoff-eco-1.1c) |
|---|---|---|
| setup, slow corner | +0.034 ns, the ECO's new path to `holding[49]` | +0.040 ns, the release's reset chain |
| hold | +0.051 ns | +0.057 ns |
| report latency | 12,612 cycles | 12,628 cycles |
| bench items, gate-level runs | 15 of 15, 20 of 20 | 17 of 17, 24 of 24 |
| coverage | 98.4% lines, 98.1% branches | 98.4% lines, 98.0% branches |
| mutants | 27 of 30, 18 of 20 in control | 27 of 30, 18 of 20 in control |
| equivalence, layout to the ECO's netlist | proved, 18,425 registers | proved, 19,156 registers |
| rtl, layout to the patched RTL | 17,687 of 18,501 next states proved, 814 points on random runs (no difference) | 18,420 of 19,232 proved, 812 points on random runs (no difference) |
| DRC, LVS | clean, 27 of 27 | clean, 27 of 27 |
| power, IR drop | 258.65 mW, 0.17% | 257.91 mW, 0.11% |
| clock insertion, skew (own report) | 2.710 ns, 0.337 ns | 2.445 ns, 0.222 ns |
| idle ratio (own check) | 9.76% (simulation of eco-1.1b, read again in signoff-eco-1.1c) | 10.31% (the same) |
| grid current density (own check) | worst segment at 47.7% of its limit | worst segment at 49.2% of its limit |
| drawn antennas (own check) | no marker in 31 rules (deck run of eco-1.1b on the same GDS) | no marker in 31 rules (the same) |
| scan shift (own check) | 18,422 flip-flops | 19,153 flip-flops |

The base's latest clock pin is now a new register, ``settle_count[1]``, on a
clock leaf buffer that the ECO added, so insertion and skew moved from release
1.0's 2.689 ns and 0.320 ns; both stay within 3.5 ns and 0.6 ns. CI runs the patched bench (`signoff run
signoff/arnprior_eco.toml --only lock,design,bench`) and leaves the ECO stage
and its sign-off to `make signoff`, because the stage would take CI from about
32 to about 45 minutes.

## Release 1.0: targets and results

Both revisions share the die, pads, macro rows, power grid and clock structure,
and make builds each from a clean folder: the base (`TALKERS = 1`) into
`build/flow`, the final revision (`TALKERS = 2`) into `build/dual`. The
layouts and the runs below are of commit 657e1f5. A clean checkout of commit
1cb172f, whose ECO rounds read the test controls' case analysis from the SDC
files, builds the same layouts: the same DEF, netlist and databases (SHA-256)
and GDS files that differ only in their time stamps (record
signoff-dual-2818-whole). Later commits change no input of the layouts.

Both whole sign-off runs on the make-built layouts end SIGNOFF OPEN, with 28
checks passed and only the die goal open: signoff-2818b (base) and
signoff-dual-2818-whole (final). Every figure names the run that gave it; runs
are in [runs/runs.csv](runs/runs.csv) with the records beside it.

**Release 1.0 is commit e25c41d.** `make signoff` from a clean checkout of
it (record [release-e25c41d](runs/release-e25c41d.rst)) rebuilt both layouts
bit for bit (the same DEF and netlists as the runs above) and reproduced both
verdicts: SIGNOFF OPEN with 29 checks passed, the record check among them,
and only the die goal open, for the base and the final revision; the own
checks of both passed. The target's two halves ran in that one checkout in
two calls of make: `make signoff`, which completed the base's half on
2026-12-22 and was stopped in the final revision's, and `make signoff-dual`
on 2026-12-23, which ran the final revision's half whole. In one call the
target needs about 8 h 45 min on this machine. Later commits change only
documents and run records. Release 1.0 is not signed off: neither revision
has SIGNOFF PASS while the die goal is open.

| target | requirement | base, `TALKERS = 1` | final, `TALKERS = 2` |
|---|---|---|---|
| report latency | at most 15,360 cycles | 12,612 cycles (signoff-2818b bench) | 12,628 cycles (signoff-dual-2818-whole bench) |
| bit-exact reports | every report equals the model's | 13 of 13 bench items, 16 of 16 gate-level runs (signoff-2818b) | 15 of 15 bench items, 20 of 20 gate-level runs (signoff-dual-2818-whole) |
| coverage | 90% of lines and branches | 98.4% lines, 98.0% branches (signoff-2818b) | 98.3% lines, 98.0% branches (signoff-dual-2818-whole) |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (signoff-2818b); every survivor answered by a unit test or proof | 27 of 30, 18 of 20 (signoff-dual-2818-whole); every survivor answered by a unit test or proof |
| size | about 98,000 and 106,000 cells | 104,114 cells at synthesis (signoff-2818b) | 109,369 cells at synthesis (signoff-dual-2818-whole) |
| die | square, at most 7 mm2 | 2,818 um, 7.94 mm2 (open, three attempts) | same outline |
| utilization | 61% and about 66% | 60.9% scan-inserted, 63.6% placed (flow-2818) | 63.7% scan-inserted (floorplan chapter), 66.4% placed (dual-2818) |
| setup, slow corner | no negative slack | +0.121 ns func (signoff-2818b) | +0.063 ns func (signoff-dual-2818-whole) |
| hold, all corners | no negative slack | +0.051 ns (signoff-2818b) | +0.057 ns (signoff-dual-2818-whole) |
| slew, capacitance, fanout | within the limits | pass (signoff-2818b) | pass (signoff-dual-2818-whole) |
| clock insertion from the pad | at most 3.5 ns | 2.689 ns at slow (own report, flow-2818) | 2.445 ns at slow (own report, dual-2818 and release-e25c41d) |
| clock skew | at most 0.6 ns | 0.320 ns (own report, flow-2818) | 0.222 ns (own report, dual-2818 and release-e25c41d) |
| idle power | at most 15% of full load | 9.74% (own check, flow-2818's netlist) | 10.29% (own check, dual-2818's netlist) |
| static IR drop | at most 3% a rail | 0.17% VDD, 0.10% VSS (signoff-2818b) | 0.11% VDD, 0.11% VSS (signoff-dual-2818-whole) |
| grid current density | within DC limits | worst segment at 47.7% of its limit (own check on signoff-2818b) | worst segment at 49.2% of its limit (own check on signoff-dual-2818-whole) |
| equivalence | final netlist equals the RTL | proved (signoff-2818b equiv, rtl; own check) | proved (signoff-dual-2818-whole equiv, rtl; own check) |
| LVS | clean | 27 of 27 items (signoff-2818b) | 27 of 27 items (signoff-dual-2818-whole) |
| DRC | clean, density included | every rule clean, 863 rules and density (signoff-2818b) | every rule clean, 863 rules and density (signoff-dual-2818-whole) |
| drawn antennas, kit deck made stricter | the kit's antenna rules | no marker in 31 rules (own check, antenna-release) | no marker in 31 rules (own check, antenna-release) |

The own checks are `make check-floorplan`, `route-check`, `clock-report`,
`scan-sim`, `equiv`, `xcheck`, `idle-ratio`, `grid-em` and `antenna-strict` on
the build folders (runs flow-2818, dual-2818 and antenna-release).

## What is closed and open

Release 1.1, closed on both revisions on the ECO layouts of commit dd83ede
(record signoff-eco-1.1c, inputs of commit 22b8d65): the whole sign-off runs
(SIGNOFF OPEN, 29 checks passed, only the die goal open) and every own check
(floorplan, route, clock report, scan shift, equivalence, four-state reset
checks, grid current density, idle ratio, drawn antennas); a second build of
the base's ECO from an empty folder gave a byte-identical database (record
eco-1.1b).

Release 1.1, open (each with its row in [signoff/pending](signoff/pending)):

- the declaration, after `make signoff` from a clean checkout without
  `--record` (above);
- the die goal, as for release 1.0;
- no check of our own proves the ECO's netlist equal to the patched copy's
  full synthesis: the ECO's netlist takes the unchanged units from the
  release's synthesis, the own proofs cover the patched RTL to that full
  synthesis and the layout to the ECO's netlist, and sign-off's rtl check
  proves all but 814 (base) and 812 (final) compare points of the layout
  against the patched RTL, which it checks in random runs, mostly products in
  the transform lanes. A direct proof of the base's layout against the
  patched RTL (`equiv-direct`) ended undecided after 30 minutes (record
  signoff-eco-1.1c);
- the released bench, unpatched, has not run on the ECO netlists. The
  patched bench, which sign-off runs at gate level on them, is the released
  bench with tests added and with `event_resets` counting frames from the
  core's release, as the two patches show.

Release 1.0:

Closed on both revisions (runs signoff-2818b and signoff-dual-2818-whole,
SIGNOFF OPEN, reproduced at release 1.0 by release-e25c41d): every sign-off
check, DRC with the recommended pad spacing Pad.dR and the mended Metal2 fill,
LVS, both modes at every corner, electrical rules on every net; and the own
checks (floorplan, route check, clock report, scan shift, equivalence,
four-state reset check on the RTL and the synthesized and stitched netlists,
idle ratio, grid current density, and the drawn antennas with the kit's deck
made stricter). The earlier whole run of the base on the same die,
signoff-2818, failed on the slew of one net of the `scan_en` tree, which the
flow did not repair, and on three pending rows of the earlier die under which
nothing failed; the ECO rounds now repair the test controls' trees, and the
rows are gone.

Open (the die goal of each revision has its row in
[signoff/pending](signoff/pending)), with the known limits of the flow:

- the die of 7.94 mm2 is over the 7 mm2 of the specification after three
  attempts (delay lines as scan segments, the ring at the kit's minimum, the
  lanes' arithmetic); the lanes hold 81% of the cell area, the kit's macros
  are 0.27 mm2 over the specification's estimate, and the ring takes the
  recommended 25 um between pad and seal ring (doc/floorplan.rst);
- `make signoff` in one call takes about 8 h 45 min here, mostly the first
  part of the extra DRC rules, which runs flat on one thread (3 h 13 min and
  3 h 11 min in release-e25c41d); one whole sign-off runs at a time;
- the test controls' trees (`scan_en`, `test_mode`) are repaired only in
  the ECO rounds on the routed layout, not before routing;
- `make antenna-strict` is not part of `make signoff-1.0`; it ran on both
  revisions' GDS in run antenna-release, whose layouts the release run
  rebuilt with the same DEF. Release 1.1's `make signoff` runs it in each
  half's own checks; it passed on both ECO layouts (record eco-1.1b);
- the reset of the core domain reaches its flip-flops through a chain of
  about 26 repair buffers, not a tree built on purpose: its worst recovery
  slack is about +0.33 ns at the slow corner in sign-off's func report.
  Building a tree would change the released layout. Release 1.1's new
  registers join it at the nearest copy, at the end of the chain (worst
  recovery +1.47 ns base, +1.26 ns final, in the ECO stage's own report,
  record eco-1.1b);
- the test controls' trees are built only by the repair rounds after routing.
  The ECO stage leaves them as released and repairs the new loads on them with
  the test controls free; sign-off's electrical check (19 of 19, slew included)
  passed on both ECO layouts, which is how that was checked (record eco-1.1b).
  Building them before routing would change the released layout.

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
| `make antenna-strict` | the drawn antennas of a build folder's GDS, with the kit's antenna deck made stricter (about an hour); `make antenna-strict-test` runs it on a bad input |
| `make views` | hand-off views of a build folder: GDS, LEF, Liberty, netlists, SPEF, SDC |
| `make eco-layout` | release 1.1's ECO layout of a revision from its release layout (`TALKERS=2 BUILD=build/dual` for the final one) |
| `make eco-checks`, `make eco-views` | the own checks and the hand-off views of an ECO layout |
| `make signoff` | release 1.1: both ECO layouts from a clean checkout, their whole sign-off runs and own checks; a half already recorded for inputs of the same content is not run again; `SIGNOFF_RECORD=--record` writes the runs' figures to `runs/signoff.csv` |
| `make signoff-1.0` | release 1.0: both revisions to GDS, their whole sign-off runs and the own checks |
| `make ci` | the checks that continuous integration runs (`.ci/run`) |

The test command of this repository is `bash .ci/run`.
