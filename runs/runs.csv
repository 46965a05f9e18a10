run,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area mm2,note
synth-first,synthesis,0.07 (estimate),,,,,1.703 cells + 1.612 macros,"103,850 cells, 18,306 registers"
trial-2640,global placement (failed),,,,,,1.943 cells,"die 2,640 um: cells need 111% of the rows"
place-2920-a,detailed placement,-0.79,-25.78,-0.63 (ideal clocks),38 (Metal4),not run,2.060 cells,repair_design only
place-2920-b,detailed placement,-0.05,-0.06,-0.63 (ideal clocks),0,not run,2.048 cells,repair_timing after repair_design
place-2920-c,detailed placement,-1.42,-17.13,-0.65 (ideal clocks),22 (Metal4),not run,2.072 cells,"later RTL, 104,551 cells; lane 1 normalizer on long wires"
early-2920-c,sign-off early,,,,,,,"PARTIAL: lock, exceptions, constrained, sdc pass"
place-2920-d,detailed placement,-0.67,-58.01,-0.64 (ideal clocks),"12,777 (Metal2 to Metal5)",not run,,"netlist of place-2920-c, lanes held to their bands; spectrum read data detoured round the rows"
place-2920-e,detailed placement,-1.00,-174.45,-0.69 (ideal clocks),"4,693",not run,,"reset bypass muxes; lanes and spectrum spine held; sample writer split between bands A and B"
place-2920-f,detailed placement,-0.15,-0.65,-0.65 (ideal clocks),87 (Metal2 to Metal5),not run,2.078 cells,"bands A and B held as well, register file in band B"
place-2920-g,detailed placement,-1.06,-1.06,-0.65 (ideal clocks),13,not run,2.076 cells,"register file and ring node in the north-east column; delay-table read mux spread"
place-2920-h,detailed placement,-0.00,-0.00,-0.64 (ideal clocks),0,not run,2.074 cells,"grid engine in the south-east column; seed 2 gave 0.00 and 0 overflow"
groute-2920-c,global route,-1.39,-71.90,0.05,"4,477 with capacity held back; 0 (3 at macro pins) with none",not run,,"clock tree and global route on place-2920-c; no capacity held back from the router"
route-2920-c,ECO,-1.23,-343.29,0.08,0 (3 at macro pins),1,,"place-2920-c: detailed route -2.06 ns with 0 violations; lane 0 sample register north of the spectrum rows"
route-2920-g,ECO,0.005,0.00,0.08,3 (one track each),0,2.158 cells,"place-2920-g: detailed route -0.14 ns; core_clk insertion 4.18 ns at slow, over 3.5"
route-2920-h,ECO,0.024,0.00,0.09,0,0,2.152 cells,"place-2920-h; clock trunks on Metal4 and Metal5: insertion 3.30 ns, skew 0.25 ns at slow"
signoff-2920-h-1,sign-off timing,-0.285,-0.573,0.032,0,0,2.152 cells,"first ECO round on own extraction; 2 pins over 300 fF; clocks pass, skew 0.26 ns"
signoff-2920-h-2,sign-off timing,0.031,0.00,0.129,0,0,2.155 cells,"second ECO round on sign-off's SPEF; slack, electrical and clocks pass"
eco-margin-2920-h,sign-off timing,-0.087,-0.205,0.031,0,0,2.153 cells,"one ECO round with 0.4 ns setup and 15% load margins; electrical passes"
signoff-full-1,whole sign-off,0.031,0.00,0.129,0,0,2.155 cells,"every check; fails rtl (88 registers joined by synthesis), crossings (two entries matching nothing), routing (ports on TopMetal2), drc density; lvs, gatesim, power, ir pass"
signoff-fix-1,sign-off crossings and rtl,,,,,,,"crossings pass with the two entries removed; rtl with [[retimed]] stops, since random cycles never start a hop"
signoff-routing-1,sign-off routing,,,,0,0,,"copy of signoff-full-1's DEF with the signal ports on the bond pads' Metal5: routing 6 of 6"
signoff-flow2-1,sign-off routing and lvs,,,,0,0,,"layout rebuilt by make from commit 144c4e0 with the signal ports on Metal5 in the final stage: routing 6 of 6, lvs 27 of 27"
die-scan,detailed placement,-0.15,-0.26,-0.65 (ideal clocks),19,not run,1.952 cells,"delay lines as scan segments: 10,785 of 18,465 flip-flops swapped, 1.871 mm2 scan-inserted, die at 61% 2,883 um (8.31 mm2)"
die-ring,detailed placement,-0.43,-2.27,-0.63 (ideal clocks),0,"ring clips: 0 outside Pad.fR",2.072 cells,"die 2,819 um (7.95 mm2), 309 um a side at the kit's minimum; core of place-2920-h"
die-arith,detailed placement,0.00,0.00,-0.62 (ideal clocks),,not run,1.963 scan-inserted (1.698 cells),"cross-spectrum sums before the register: 18,233 registers (-184), derived die 2,918 um; not taken"
clock-insertion-1,detailed routing,0.134,0,0.048,0,0,,"flow2 placement; tree: root buf_16, buf_4 to buf_16, repeaters 1,500 um apart; core_clk insertion 2.525 ns, skew 0.313 ns at slow with port nets unextracted (3.110 ns on flow2)"
flow3,ECO,0.219,0.00,0.048,0,0,2.031 cells,"die 2,782 um (7.74 mm2), 1.868 mm2 scan-inserted at 60.9%; sign-off slack and electrical pass; core_clk insertion 2.688 ns, skew 0.231 ns at slow"
flow,ECO,0.219,0.00,0.048,0,0,2.031 cells,"base layout built by make from a clean folder at commit 34f9dee; same DEF as flow3; core_clk 2.688 ns insertion, 0.231 ns skew; idle ratio 9.73%"
place-dual,detailed routing,0.116,0.00,0.037,0 (5 at macro pins),0,2.038 placed,"final revision's region table: every region at or under 80% at global placement; 66.5% placed"
dual,ECO,0.187,0.00,0.051,0,0,2.115 cells,"final revision built by make at commit 6928737: 109,502 cells; core_clk 2.695 ns insertion, 0.315 ns skew; idle ratio 10.29%"
signoff-dual-1,sign-off function and logic,,,,,,,"final revision, build/dual: bench 15/15 (12,628 cycles), gatesim 20/20, coverage, mutants, equiv, rtl, structure, crossings pass"
signoff-dual-2,sign-off timing and layout,0.034,0.00,0.054,0,,2.124 cells,"final revision: 16 checks pass; goals fail on the die (7.74 mm2); power 260.3 mW; drc and lvs not run"
signoff-full-2,whole sign-off,0.113,0.00,0.052,0,"2,977 (M2Fil.a2, Offgrid, Pad.dR)",2.040 cells,"base, build/flow at commit 34f9dee: 27 checks pass; drc and record fail, die goal open; rtl, crossings, routing, density pass"
record-2782,sign-off record,0.113,0.00,0.052,,,2.040 cells,"bench, size, placement, routing, power, slack, constrained, exceptions and clocks with --record on build/flow: 17 figures written to runs/signoff.csv"
kitdrc-2782,own DRC tables,,,,,"0 filler, 13,312 Metal1 pins off grid inside SRAM macros",,"the kit deck on the base GDS rebuilt with the mended fill: density tables pass, metalnfiller and offgrid tables show no filler marker"
signoff-dual-lvs,sign-off lvs,,,,,,,"final revision, build/dual: lvs 27 of 27"
route-dual-2818-a,global route (stopped),-0.049 (clock tree),-0.292 (clock tree),0.030,12 edges (14 at macro pins),,,"final revision on the 2,818 um die with the table of place-dual-c: band A's exit east of rows 1 and 2 overflows"
route-dual-2818-b,global route (stopped),,,,2 edges,,,"TopMetal1 offset 15.22 um, the stripes' gcell phase of the 2,782 um die; not taken, the power grid stays the base's"
route-dual-2818-c,global route (stopped),,,,4 edges,,,"TopMetal1 offset 16.95 um, stripe wholly east of the exit's gcell; not taken"
route-dual-2818-d,global route (stopped),,,,12 edges,,,"TopMetal1 offset 10.65 um, stripe wholly in the exit's gcell; not taken"
route-dual-2818-e,global route (stopped),-0.123 (clock tree),-1.574 (clock tree),0.031,22 edges,,,"band A east of the rows in the grid region, south region to the rows' end; not taken"
route-dual-2818-f,global route (stopped),-0.025 (clock tree),-0.117 (clock tree),0.030,9 edges,,,"grid half 0 in a region of its own west of the exit; not taken"
route-dual-2818-g,global route (stopped),-0.049 (clock tree),-0.292 (clock tree),0.030,12 edges,,,"signals also on Metal1; not taken"
route-dual-2818-h,global route,0.020 (clock tree),0.000 (clock tree),0.030,0,,,"delay-table word registers back in the grid region, as in the base: taken (flow/regions_dual.tcl)"
flow-2818,GDS,0.167,0.00,0.046,0,,1.951 placed (63.6%),"base built by make at commit 04b9912 on the 2,818 um die; flow's own timing on sign-off's SPEF; own checks pass (clock 2.690 ns / 0.319 ns, idle 9.74%)"
dual-2818,GDS,0.186,0.00,0.053,0,,2.038 placed (66.4%),"final revision built by make at commit 798eb2c; own checks pass (floorplan at 69%, clock 2.448 ns / 0.223 ns, idle 10.29%, equivalence, scan shift, stitched reset check)"
signoff-2818,whole sign-off,0.123,0.00,0.051,0,0 rule markers,2.041 cells,"base, flow-2818 at commit 04b9912: SIGNOFF FAIL, 26 pass; electrical fails on the scan_en tree's slew (2.733 ns against 2.507), drc only on three stale pending rows; die goal open; figures recorded"
signoff-dual-2818-part,sign-off timing and layout,0.063,0.00,0.057,0,,2.121 cells,"final revision, build/dual at commit 657e1f5: 20 checks pass (electrical, slack, power 257.8 mW, IR 0.11%); drc, lvs, goals and record not in this part"
signoff-dual-2818-func,sign-off function,,,,,,,"final revision's RTL and netlists at commit 657e1f5: bench 15 of 15, coverage 98.3% / 98.0%, mutants 27 of 30 and 18 of 20, gatesim 20 of 20, equiv, rtl 7 of 7; latency 12,628 cycles"
signoff-dual-2818-lvs,sign-off lvs,,,,,,,"final revision, build/dual at commit 657e1f5: lvs 27 of 27"
signoff-2818b,whole sign-off,0.121,0.00,0.051,0,0 rule markers,2.041 cells,"base, build/flow at commit 657e1f5: SIGNOFF OPEN, 28 checks pass; only the die goal open (7.94 mm2); figures recorded"
signoff-dual-2818-whole,whole sign-off,0.063,0.00,0.057,0,0 rule markers,2.121 cells,"final revision, build/dual at commit 657e1f5 (the same layout as 1cb172f builds): SIGNOFF OPEN, 28 checks pass; only the die goal open (7.94 mm2); figures recorded"
antenna-release,own antenna check,,,,,0 markers (31 rules),,make antenna-strict on both revisions' final GDS from a clean checkout of 1cb172f (check of commit 11e8d3f): no marker in either
release-80953ba,make signoff (base half),0.121,0.00,0.051,0,0 rule markers,2.041 cells,"clean checkout of 80953ba: base SIGNOFF OPEN, 29 checks pass incl. record; only the die goal open; own checks pass; final revision half stopped before a verdict, release not declared"
release-e25c41d,make signoff (base half),0.121,0.00,0.051,0,0 rule markers,2.041 cells,"clean checkout of e25c41d, first call of make signoff: both layouts rebuilt bit for bit; base SIGNOFF OPEN, 29 checks pass incl. record, only the die goal open; base own checks pass; the final revision's half was stopped in DRC and ran again in row release-e25c41d-dual"
release-e25c41d-dual,make signoff-dual (final revision's half),0.063,0.00,0.057,0,0 rule markers,2.121 cells,"same checkout, second call: final revision SIGNOFF OPEN, 29 checks pass incl. record, only the die goal open; own checks pass; with the base half above, release 1.0 at e25c41d"
eco-1.1,ECO stage (base),0.121,0.00,0.051,0,0 router violations,,"release 1.1 ECO layout of commit 10ef2c3: 35 cells added, 12 removed, 0 moved, 420 nets rerouted; frozen, equiv, rtl, gatesim, slack, electrical, clocks pass; DRC and LVS not run"
eco-1.1-dual,ECO stage (final revision),0.063,0.00,0.057,0,0 router violations,,"release 1.1 ECO layout of commit 10ef2c3: 49 cells added, 14 removed, 0 moved, 883 nets rerouted; frozen, equiv, rtl, gatesim, slack, electrical, clocks pass; DRC and LVS not run"
eco-1.1b,ECO stage (base),0.034,0.00,0.051,0,0 router violations,2.041 cells,"release 1.1 with the frame guard, layout of commit dd83ede: 53 cells added, 12 removed, 0 moved, 581 nets rerouted; partial sign-off: frozen, equiv, rtl, gatesim, slack, electrical, clocks, routing pass"
eco-1.1b-dual,ECO stage (final revision),0.040,0.00,0.057,0,0 router violations,2.122 cells,"release 1.1 with the frame guard, layout of commit dd83ede: 70 cells added, 14 removed, 0 moved, 959 nets rerouted; partial sign-off as for the base; own floorplan, route, clock, scan, equivalence and reset checks pass"
signoff-eco-1.1b,whole sign-off (base ECO),0.034,0.00,0.051,0,0 rule markers,2.041 cells,"release 1.1 base ECO layout of commit dd83ede, make signoff SIGNOFF_RECORD=--record: SIGNOFF OPEN, 29 checks pass; only the die goal open; 17 figures recorded; own checks pass"
signoff-eco-1.1c,whole sign-off (base ECO),0.034,0.00,0.051,0,0 rule markers,2.041 cells,"release 1.1 base ECO layout of commit dd83ede, inputs of commit 22b8d65, make signoff SIGNOFF_RECORD=--record: SIGNOFF OPEN, 29 checks pass; only the die goal open; the 17 figures as in signoff-eco-1.1b; own checks pass"
signoff-eco-1.1c-dual,whole sign-off (final ECO),0.040,0.00,0.057,0,0 rule markers,2.122 cells,"release 1.1 final ECO layout of commit dd83ede, inputs of commit 22b8d65, make signoff SIGNOFF_RECORD=--record: SIGNOFF OPEN, 29 checks pass; only the die goal open; 17 figures recorded; own checks pass"
equiv-direct-eco-1.1c,proof of the base ECO layout against the patched RTL,,,,,,,"record signoff-eco-1.1c: equiv-direct INCONCLUSIVE (exit 2) after 1,789 s with the patched copy's synthesis stages as hints (396 points undecided) and after 1,791 s with the release's (89 undecided); not a pass"
tidy,ECO stage (both revisions; scratch folder),,,,0,0 router violations,,"record signoff-eco-1.1c: the stage script of commit c5f5a86 gave functional_eco.odb, .def, .spef and reports byte-identical to the layouts of commit dd83ede for both revisions"
