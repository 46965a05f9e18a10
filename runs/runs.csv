run,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area mm2,note
synth-first,synthesis,0.07 (estimate),,,,,1.703 cells + 1.612 macros,"103,850 cells, 18,306 registers"
trial-2640,global placement (failed),,,,,,1.943 cells,"die 2,640 um: cells need 111% of the rows"
place-2920-a,detailed placement,-0.79,-25.78,-0.63 (ideal clocks),38 (Metal4),not run,2.060 cells,repair_design only
place-2920-b,detailed placement,-0.05,-0.06,-0.63 (ideal clocks),0,not run,2.048 cells,repair_timing after repair_design
place-2920-c,detailed placement,-1.42,-17.13,-0.65 (ideal clocks),22 (Metal4),not run,2.072 cells,"later RTL, 104,551 cells; lane 1 normalizer on long wires"
early-2920-c,sign-off early,,,,,,,"PARTIAL: lock, exceptions, constrained, sdc pass"
