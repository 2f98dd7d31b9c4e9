run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-1,2026-12-23,63800ad,pagg_slice,synthesis,0,0,,,,2437.5,17232 cells; estimated setup slack +2 ps
synth-1,2026-12-23,63800ad,pagg_top,synthesis,0,0,,,,4960.9,35957 cells with units built apart; 58439 flat
place-1,2026-12-23,63800ad,pagg_slice,placement,0,0,,,,,20528 instances; worst slack +180.6 ps at SS; static drop estimate 0.53%
place-1,2026-12-23,63800ad,pagg_top,placement,0,0,,,,,44831 instances; worst slack +49.0 ps at SS; static drop estimate 0.91% after M5 straps at 2.16 um
place-2,2026-12-23,5003eae,pagg_slice,placement,0,0,,,,,20483 instances; worst slack +180.4 ps at SS
