run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-1,2026-12-23,63800ad,pagg_slice,synthesis,0,0,,,,2437.5,17232 cells; estimated setup slack +2 ps
synth-1,2026-12-23,63800ad,pagg_top,synthesis,0,0,,,,4960.9,35957 cells with units built apart; 58439 flat
place-1,2026-12-23,63800ad,pagg_slice,placement,0,0,,,,,20528 instances; worst slack +180.6 ps at SS; static drop estimate 0.53%
place-1,2026-12-23,63800ad,pagg_top,placement,0,0,,,,,44831 instances; worst slack +49.0 ps at SS; static drop estimate 0.91% after M5 straps at 2.16 um
place-2,2026-12-23,5003eae,pagg_slice,placement,0,0,,,,,20483 instances; worst slack +180.4 ps at SS
route-s01,2026-12-23,14dcb5a+wip,pagg_slice,6_cts,0.0,0.0,7.0,,,5747.5,SRAM clocks hung before the constraints were read again: all on the root net; 5080 hold buffers
route-s02,2026-12-23,14dcb5a+wip,pagg_slice,6_cts,0.0,0.0,7.0,,,5714.4,constraints read again first; SRAM clocks 271 to 298 ps against a mean of 280 ps; 4680 hold buffers
route-s03,2026-12-23,14dcb5a+wip,pagg_slice,7_global_route,0.0,0.0,8.6,2081,,5750.1,derating 0.25 on every layer; overflow on M6 over the SRAM field
route-s04,2026-12-23,14dcb5a+wip,pagg_slice,7_global_route,0.0,0.0,6.1,1,,5750.0,no derating on M6 and 0.2 on M2 to M5
route-s05,2026-12-23,14dcb5a+wip,pagg_slice,8_route,,,,1,stopped,,DRT-0073: 1680 SRAM pins on no M4 track
route-s06,2026-12-23,14dcb5a+wip,pagg_slice,8_route,,,,3,1364,,SRAMs on M4 tracks; router stalled near 1400 markers (M4 spacing at SRAM pins) and was stopped
route-s07,2026-12-23,14dcb5a+wip,pagg_slice,8_route,,,,3,46,,no V4 within 0.1 um of an SRAM pin edge: 4752 markers after three passes fell to 46
route-s08,2026-12-23,14dcb5a+wip,pagg_slice,7_global_route,0.0,0.0,6.2,3,,5749.0,derating over the rows only; an SRAM clock lead of 15 ps changed nothing and was dropped
route-s09,2026-12-23,1810c54,pagg_slice,10_eco,0.0,0.0,4.4,3,0,5713.0,first routed slice; sign-off --only: slack and clocks pass; electrical fails on 398 ports without a buffer
route-s10,2026-12-23,5f2a8f5,pagg_slice,10_eco,0.0,0.0,6.6,0,0,5629.9,a buffer on every port; sign-off --only slack electrical clocks pass (setup 138.1 ps; hold 6.4 ps)
route-t01,2026-12-23,5f2a8f5,pagg_top,7_global_route,-97.3,-14312.4,6.2,1295,,50982.6,first top: 5325 hold buffers; global route stopped on overflow
route-t02,2026-12-23,2d4a791+wip,pagg_top,7_global_route,-74.0,-7180.4,6.2,4884,,50811.0,RVT delay cells for hold (3649 hold buffers); repair at global route added 2710 hold buffers and 1035 setup buffers
route-t03,2026-12-23,2d4a791+wip,pagg_top,7_global_route,-87.7,,6.1,3723,,50984.8,no hold margin at global route; slice outputs on BUFx6f
route-t04,2026-12-23,2d4a791+wip,pagg_top,7_global_route,,,,148,,,derating 0.2 over the rows only
route-t05,2026-12-23,2d4a791+wip,pagg_top,7_global_route,,,,111,,,derating 0.15 over the rows (not kept)
route-t06,2026-12-23,2d4a791+wip,pagg_top,8_route,-37.6,-41.5,3.7,114,48,51115.0,soft keep-outs under the SRAM channel mouths; signal routes clean; 48 markers on M8 and M9 supply straps 0.4 um apart
route-t07,2026-12-23,2d4a791+wip,pagg_top,9_fill,-32.0,-166.4,6.4,89,0,51182.0,M8 and M9 straps 1 um apart: no markers; ECO with setup repair on SPEF stopped after 13 minutes of routing
route-s11,2026-12-23,706f4d8,pagg_slice,10_eco,0.0,0.0,9.0,0,0,5554.8,output buffers held; ECO added 571 hold buffers on extracted wires; sign-off --only slack electrical clocks pass (setup 155.7 ps; hold 7.9 ps)
route-t08,2026-12-23,706f4d8,pagg_top,10_eco,-64.0,-4864.6,6.2,366,0,50754.9,all 193 setup misses on scan_en paths; no slew or capacitance violation; flat timing func SS -36.6 ps on the same paths
route-t09,2026-12-23,c8aeff8+wip,pagg_top,10_eco,0.0,0.0,6.5,525,0,50961.0,new netlists with scan_en held at 0 in func; setup +110.7 ps; ECO of 1346 hold buffers left 5 slew violations
route-t10,2026-12-23,c13a0db,pagg_top,10_eco,0.0,0.0,6.5,525,0,50961.0,slew mended behind the ECO hold repair; flat timing passes in every mode and corner (func SS setup +138.2 ps; FF hold +3.5 ps)
route-s12,2026-12-23,c13a0db,pagg_slice,10_eco,0.0,0.0,9.8,0,0,5590.7,new slice netlist; routed hold -2.2 ps at FF mended by an ECO of 575 hold buffers; setup +151.6 ps
route-t11,2026-12-23,5a93160+wip,pagg_top,10_eco,0.0,0.0,6.5,445,0,50904.6,M5 to M8 stacks of at most six cut rows and slice stacks split 1 um apart: no M6 or M7 via pad over 640 nm; drop estimate 0.69%; 5 slew violations behind the ECO hold repair
route-t12,2026-12-23,02801df,pagg_top,10_eco,0.0,0.0,6.5,445,0,50904.8,slew margin of 15% in the ECO design repair; no slew violation; flat timing passes (func SS setup +127.7 ps; FF hold +4.2 ps)
route-t13,2026-12-23,b0fbb21,pagg_top,10_eco,0.0,0.0,6.5,445,0,50904.8,ECO counts and mends limits with scan_en's case lifted: 14 slew violations on the scan enable tree (334.8 ps in sign-off) mended; setup +87.7 ps
route-t14,2026-12-23,2cbf46a,pagg_top,10_eco,-3476.4,-665877.1,6.1,430,0,50907.3,scan_en free in shift: its paths to the ring_clk snapshot registers fell under the 1.25 ns crossing bound
route-t15,2026-12-23,2cbf46a+wip,pagg_top,10_eco,0.0,0.0,6.3,430,0,50871.4,scan_en held to the shift period at the snapshot registers; 1318 hold buffers in the ECO left 10 slew violations (up to 334 ps) because the margin repair was gated on a broken limit
route-t16,2026-12-23,9eb3ba7,pagg_top,10_eco,0.0,0.0,6.3,430,0,50875.2,margin repair always run at 30% and a second round on extracted wires (3 nets up to 321 ps): no limit violation; setup +68.1 ps; shift +900.4 ps
signoff-s12,2026-12-23,3337efd,pagg_slice,signoff,0.0,0.0,8.6,0,0,5590.7,whole slice sign-off: SIGNOFF PASS with 27 checks; setup +153.4 ps; drop 0.60% on VSS; 55.5 mW
signoff-t16,2026-12-23,9dd769d,pagg_top,signoff,0.0,0.0,6.2,430,1826,50875.2,whole top sign-off: 27 passed; failed ir (VSS 8.78% and VDD 5.71% at the slices' centres with bump feeds) and drc (1826 M7.W.5 on the split slice stacks)
route-t17,2026-12-23,68ba53d,pagg_top,10_eco,0.0,0.0,6.7,432,0,51001.2,slice stacks without the wide-cut M6 to M7 rule: no M7 shape under 44 nm tall; setup +32.3 ps; shift +918.4 ps
signoff-t17,2026-12-23,68ba53d,pagg_top,signoff,0.0,0.0,6.2,432,0,51001.2,whole top sign-off: 28 passed; failed only ir (VSS 9.09% and VDD 5.99% at the slices' centres with bump feeds); setup +50.3 ps
hold-s0,2026-12-23,40fec44,pagg_slice,10_eco,0.0,0.0,9.8,0,0,5590.7,layout of 40fec44 rebuilt: 3356 hold buffers with 2544 on scan inputs and 520 on port registers; setup +151.6 ps
hold-s1,2026-12-23,40fec44+wip,pagg_slice,10_eco,0.0,0.0,6.4,0,0,5442.5,scan chains stitched again along the clock tree: 841 hold buffers with 11 on scan inputs; 22158 cells; setup +165.3 ps; sign-off timing group passes (setup +167.7 ps; hold +4.0 ps)
hold-t0,2026-12-23,40fec44,pagg_top,10_eco,0.0,0.0,6.7,432,0,51001.2,layout of 40fec44 rebuilt: 6189 hold buffers with 4523 on scan inputs and 1430 on port registers; setup +32.3 ps
hold-t1,2026-12-23,40fec44+wip,pagg_top,10_eco,0.0,0.0,8.9,447,0,50724.1,scan chains stitched again along the clock tree: 1342 hold buffers with 49 on scan inputs; 46263 cells; setup +95.1 ps; sign-off timing group passes (setup +109.5 ps; hold +8.6 ps)
grid-s8,2026-12-23,d6a8503,pagg_slice,10_eco,0.0,0.0,8.6,21,0,5559.1,rails' M6 pins half a pitch apart (0.288 um); setup +162.2 ps; sign-off power and ir alone: 55.5 mW; drop 0.70% VSS and 0.27% VDD
grid-t8,2026-12-23,d6a8503,pagg_top,10_eco,0.0,0.0,6.2,394,0,50915.8,1.6 um M8 over every slice pin with a cut every 0.128 um; M9 2.0 um every 3.125 um; setup +91.7 ps; shift +844.0 ps; grid-stage solver with the slices' power at the bumps: 1.68% VSS and 1.73% VDD
close-1,2026-12-23,20e0d47,pagg_top,signoff,0.0,0.0,4.4,,0,,whole top sign-off: failed exceptions (2 shift false paths match no path) and constrained (scan_en's second reference); setup +127.3 ps; flat FF hold -1.8 ps
close-2,2026-12-23,9ad5d03,pagg_slice,signoff,0.0,0.0,11.4,,0,,make signoff from a clean checkout: SIGNOFF PASS with 28 checks; setup +165.3 ps; drop 0.74% VSS and 0.28% VDD; 55.5 mW
close-2,2026-12-23,9ad5d03,pagg_top,signoff,0.0,0.0,12.5,,0,,make signoff from a clean checkout: SIGNOFF PASS with 29 checks; setup +145.0 ps; drop 1.67% VSS and 1.72% VDD at the bumps; 247.8 mW; 10 of 10 steps passed in 4070 s
warm-1,2026-12-24,ce2466d,both,signoff,0.0,0.0,11.4,,0,,make signoff --release on a new machine: SIGNOFF PASS at both levels with the figures of close-2; 1993 s
rel-0,2026-12-24,a54199f,both,signoff,,,,,,,make signoff with --record and --release: SIGNOFF ERROR at both levels (releases compare with the record and do not write it)
release-1.0,2026-12-24,e0f9f5d,pagg_slice,signoff,0.0,0.0,11.4,0,0,5463.6,release run from a clean checkout: SIGNOFF PASS with the release bars (29 checks); figures equal to close-2; 22622 cells
release-1.0,2026-12-24,e0f9f5d,pagg_top,signoff,0.0,0.0,12.5,414,0,50709.4,release run from a clean checkout: SIGNOFF PASS with the release bars (30 checks); figures equal to close-2; 46046 cells; 10 of 10 steps passed in 1964 s
bench-1,2026-12-24,caa7879,pagg_top,bench,,,,,,,testbench runs query_end and credit on the RTL: end of query 237/461/909 and ring flush 280/504/952 core_clk cycles for 32/64/128 sets in each slice; limit latency 5.02 cycles in each of 8 writes (bound 7)
drc-review,2026-12-24,e0f9f5d,both,signoff drc,,,,,0,,DRC alone with seeds 2 to 4 (slice, 36 of 104 windows each) and 2 to 5 (top, 130 of 648 each) on the release layouts: every draw passed
breakdown-1.0,2026-12-24,e0f9f5d,both,breakdown,,,,,,,make breakdown on the layouts and sign-off reports of release-1.0: totals equal to sign-off at both levels; standard cells 3.774 mW (slice) and 8.486 mW (top) at TT with 3 uW and 7 uW of leakage; SRAMs 51.757 and 17.169 mW (estimates)
boundary-1,2026-12-24,e0f9f5d,both,flat timing,,,11.4,,,,slice boundary at FF on the release-1.0 layouts: earliest slice input 37.6 ps (scan_in) and lane input 39.5 ps after the slice's mean register arrival; top allows slice outputs to change from 35.2 ps
budget-a,2026-12-24,a381de2,both,route,0.0,0.0,12.2,,,50735.9,slice input minimum delay 20 ps on release 1.0's RTL: hold buffers 777 in the slice (port registers 106 of 816) and 1895 at the top; 22049 and 46729 cells
recover-syn-1,2026-12-24,484d887,pagg_top,synthesis,,,,,,,trial syntheses with the units built apart: dispatch window 16790 to 14352 cells and packer 4777 to 4646 for release 1.0 and 1.1 RTL; top 35532 to 32777 cells in the flow's synthesis
recover-eq-1,2026-12-24,484d887,pagg_top,equivalence,,,,,,,top netlist of release 1.1's RTL proved equal to release 1.0's RTL with the slices as boxes and scan_en at 0 (9563 registers)
budget-b,2026-12-24,484d887,both,route,0.0,0.0,12.1,,,50222.2,release 1.1 RTL with the derived outlines: hold buffers 124 in the slice and 1879 at the top; 21467 and 43474 cells
hold-source-1,2026-12-24,484d887,pagg_top,hold report,,,,,,,worst hold path through each top hold buffer: port to register 548 and 793; register to register 607 and 815; slice output to register 108 and 271 (release-1.0 and budget-b)
close-3-0,2026-12-24,dc39b22,both,signoff,,,,,,,make signoff --record: stopped at bump-sources (feed points of the old die)
close-3a,2026-12-24,37646c1,pagg_slice,signoff,0.0,0.0,7.2,,0,5403.3,make signoff --record on the derived outlines: SIGNOFF PASS with 28 checks; setup +119.1 ps; 20598 cells
close-3a,2026-12-24,37646c1,pagg_top,signoff,0.0,0.0,11.1,,,50222.2,make signoff --record on the derived outlines: SIGNOFF FAIL (ir 2.0084% on VDD; gatesim from seed 3 on the slice's threshold check); setup +116.1 ps; 248.1 mW
close-3,2026-12-24,1940abe,pagg_slice,signoff,0.0,0.0,12.2,,0,5405.6,make signoff --record from a clean checkout: SIGNOFF PASS with 28 checks; setup +147.2 ps; drop 0.72%; 55.5 mW; 20799 cells; 568 hold buffers
close-3,2026-12-24,1940abe,pagg_top,signoff,0.0,0.0,12.3,,0,50457.6,make signoff --record from a clean checkout: SIGNOFF PASS with 29 checks; setup +83.7 ps; drop 1.72% VDD; 247.2 mW; 42765 cells; 2281 hold buffers; flat hold +3.7 ps at FF; 10 of 10 steps passed in 1909 s
top-skew-1,2026-12-24,bd04145,pagg_top,route,0.0,0.0,12.1,,,50445.5,top tree bounded to 15 ps of skew (30 before): tree skew 16.5 ps against 25.6; hold buffers 1607 against 2281; 42175 placed cells against 42765; flow setup +114.5 ps against +63.9
close-4,2026-12-24,bd04145,pagg_slice,signoff,0.0,0.0,12.2,,0,5405.6,make signoff --record from a clean checkout: SIGNOFF PASS with 28 checks; figures equal to close-3's slice
close-4,2026-12-24,bd04145,pagg_top,signoff,0.0,0.0,10.9,,0,50445.5,make signoff --record from a clean checkout: SIGNOFF PASS with 29 checks; setup +131.4 ps; drop 1.72% VDD; 247.4 mW; 42175 cells; 1607 hold buffers; flat FF hold +9.6 ps; 10 of 10 steps passed in 2025 s
rel-1.1-0,2026-12-24,1f41234,both,signoff,,,,,,,make signoff --release on close-3's record: stopped after bump-sources once the top's tree bound was found
release-1.1,2026-12-24,57cf99a,pagg_slice,signoff,0.0,0.0,12.2,,0,5405.6,release run from a clean checkout: SIGNOFF PASS with the release bars (29 checks); figures equal to close-4; 20799 cells; 568 hold buffers
release-1.1,2026-12-24,57cf99a,pagg_top,signoff,0.0,0.0,10.9,,0,50445.5,release run from a clean checkout: SIGNOFF PASS with the release bars (30 checks); figures equal to close-4; 42175 cells; 1607 hold buffers; handoff 14/14 and 15/15; 10 of 10 steps passed in 1955 s
drc-review-1.1,2026-12-24,57cf99a,both,signoff drc,,,,,0,,DRC alone on the release-1.1 layouts with seeds 2 and 3 (slice, 36 of 104 windows each) and 2 (top, 130 of 648): every draw passed
base-1.1-rebuild,2026-12-24,70ef3b9,both,signoff,0.0,0.0,,,0,,make signoff from a clean build folder on a new machine with the sign-off command 1.6d: slice and top SIGNOFF PASS; 10 of 10 steps in 2075 s
eco1-0,2026-12-24,70ef3b9,pagg_top,eco,-3694.0,-3694.0,12.7,,0,,first trial of the ECO stage (script not yet committed): scan_en to the new STATUS register left under the crossing bound (shift) and -1.7 ps on a credit limit path; constraint and placement fixed
eco1-1,2026-12-24,70ef3b9,pagg_top,signoff,,,,,,,first sign-off of the ECO configuration (not yet committed): the netlist reader refused cells named like their output nets; nets renamed
eco1-2,2026-12-24,34bcf79,pagg_top,signoff,0.0,0.0,10.9,,0,6315.7,ECO configuration: 25 checks passed (frozen, equiv, slack, ir, drc, lvs among them); design, bench, coverage, gatesim and mutants wait for the testbench patch; 71 cells added; 191 nets rerouted
eco1-checks-1,2026-12-24,fb9d312,pagg_top,checks,,,,,,,own checks on the ECO'd top: equivalence with the patched RTL (slices as boxes) EQUIVALENT; scan shift through all chains with the new lengths pass; four-state reset pass
eco1-sim-1,2026-12-24,fb9d312,pagg_top,bench,,,,,,,draft testbench patch: twelve locked runs pass with 2799 cycles and 3.573 rows per cycle; credit_overflow fails with 29 errors (the bench spends a credit 3 cycles late and aligns STATUS with STALL_CYCLES); a listed miss
eco1-sim-2,2026-12-24,58c0833,pagg_top,bench,,,,,,,testbench patch with a 3-cycle spend lead and the snapshot cycle read 2 cycles after the last counted stall: all thirteen runs pass; 2799 cycles and 3.573 rows per cycle
eco1-3,2026-12-24,9bd8719,pagg_top,signoff,0.0,0.0,10.9,,0,6315.7,ECO configuration with the testbench patch on eco1-2's layout: 30 checks passed and record failed (no row yet); mutants 29 of 30 (survivor: bit 30 of MESSAGES in the snapshot hold register) and 20 of 20; coverage 100% lines and 99.7% branches
eco1-4,2026-12-24,7f2b383,pagg_top,eco,114.5,,12.7,,0,,ECO stage again after the STATUS exceptions were narrowed to the ring-side register: same report as eco1-2 (71 added; 1 resized); held_status_q D hold +110.6 ps at FF
eco1-flat-1,2026-12-24,6f0b343,both,flat,131.3,,10.7,,0,,flat timing of release 1.1's slice with the ECO'd top (sign-off netlists of base-1.1-rebuild and eco1-3): func SS +131.3 ps; FF hold +10.7 ps; shift SS +613.9 ps
eco1-hold-1,2026-12-24,6f0b343,pagg_top,hold,,,,,,,hold report of the ECO'd top: 381 scan input; 664 port register; 3 SRAM; 559 functional; 1607 in all as in release 1.1
eco1-handoff-1,2026-12-24,6f0b343,both,handoff,,,,,,,make handoff with the ECO'd top: 14 of 14 and 15 of 15; LEF and pin order equal to release 1.1's top; same Liberty pins and arcs
ci-eco1-1,2026-12-24,6f0b343,both,ci,,,,,,,CI dry run on a clean clone with the ECO configuration's lock; design; bench; coverage and mutants: 12 of 12 steps in 880 s beside a sign-off run
record-1.2,2026-12-24,6e888b4,all,signoff,0.0,0.0,10.9,,0,,make signoff SIGNOFF_FLAGS_pagg_top_eco1=--record from a clean checkout: SIGNOFF PASS at pagg_slice (28); pagg_top (29; record equal to release 1.1's) and pagg_top_eco1 (29; recorded); 16 of 16 steps in 3735 s
release-1.2,2026-12-24,04a6e5e,pagg_slice,signoff,0.0,0.0,12.2,,0,5405.6,release run from a clean checkout beside the lock: SIGNOFF PASS with the release bars (29 checks); record equal to release 1.1's
release-1.2,2026-12-24,04a6e5e,pagg_top,signoff,0.0,0.0,10.9,,0,50445.5,release run: release 1.1's top (the ECO's start) SIGNOFF PASS with the release bars (30 checks); record equal to release 1.1's
release-1.2,2026-12-24,04a6e5e,pagg_top_eco1,signoff,0.0,0.0,10.9,,0,6315.7,release run: top after ECO 1 SIGNOFF PASS with the release bars (31 checks); 71 added; 0 removed; 0 moved; 1 resized; 191 nets rerouted; mutants 29 of 30; flat FF hold +10.7 ps; 16 of 16 steps in 3645 s
handoff-1.2,2026-12-24,04a6e5e,both,handoff,,,,,,,make handoff in the release-1.2 checkout: 14 of 14 and 15 of 15; eco1-check-cells 10 of 10 (97.1% RVT; no SLVT); LEF and pins equal to release 1.1's top
ci-eco1-2,2026-12-24,4686fdc,both,ci,,,,,,,CI dry run on a clean clone with an empty HOME: 12 of 12 steps in 884 s (signoff-eco1 310 s)
ir-13a,2026-12-24,2849d34,pagg_top,signoff ir,,,,,,,first top layout on the derived outline; 14-column bump lattice centred on the die: VSS 2.09% at u_slice0 (fail); VDD 1.77%
ir-13b,2026-12-24,2849d34,pagg_top,signoff ir,,,,,,,same layout; 13-column mirror-symmetric lattice (28 VDD and 18 VSS bumps): VDD 1.29%; VSS 1.77%; kept
record-1.3,2026-12-24,baeab23,pagg_slice,signoff,0.0,0.0,6.7,,0,3139.9,record run from a clean checkout: SIGNOFF PASS (27 checks); 126 spare cells; hold buffers 141
record-1.3,2026-12-24,baeab23,pagg_top,signoff,0.0,0.0,11.7,,0,6386.4,record run: SIGNOFF PASS (28 checks); 252 spare cells; hold buffers 1661; 11 of 12 steps (flat timing failed on the spare flops' tied clock pins; fixed in c5842ad); flat FF hold +4.3 ps
release-1.3,2026-12-24,57fcae9,pagg_slice,signoff,0.0,0.0,6.7,,0,3139.9,release run from a clean checkout beside the lock: SIGNOFF PASS with the release bars (29 checks); record matched; 126 spare cells; hold buffers 141
release-1.3,2026-12-24,57fcae9,pagg_top,signoff,0.0,0.0,11.7,,0,6386.4,release run: SIGNOFF PASS with the release bars (30 checks); record 19 of 19; drop VDD 1.29% VSS 1.77%; 252 spare cells; hold buffers 1661; flat FF hold +4.3 ps; 12 of 12 steps in 2148 s
handoff-1.3,2026-12-24,57fcae9,both,handoff,,,,,,,make handoff in the release-1.3 checkout: 14 of 14 and 15 of 15
ci-1.3,2026-12-24,9ead18f,both,ci,,,,,,,CI dry run on a clean clone with an empty HOME: 10 of 10 steps in 521 s
eco2try-a,2026-12-25,31be653,pagg_top,eco,,,,,459,,metal-only ECO 2 routed among unheld nets (M2-M4): router ripped neighbours; 459 markers; stopped
eco2try-h,2026-12-25,31be653,pagg_top,eco,0,0,12.1,0,0,6386.4,other nets held as special wires; AOI21 first; new wires on M2 and M3; 26 nets rerouted; 0 cells added/moved/resized
eco2-a,2026-12-25,31be653,pagg_top_eco2,signoff,0.0,0.0,11.7,,,6386.4,sign-off of the ECO'd top without the bench checks: 19 checks pass incl. frozen 19 of 19; goals wanted the bench figure
eco2-rename,2026-12-25,31be653,pagg_top_eco2,signoff,,,,,,,frozen check on a copy with one used spare renamed: items pass but cells_added 1 and cells_removed 1
record-1.4,2026-12-25,76c481a,all,signoff,0.0,0.0,11.7,,0,6386.4,record run from a clean checkout: SIGNOFF PASS for pagg_slice; pagg_top and pagg_top_eco2; 20 of 21 steps (equiv-top-eco2 inconclusive)
release-1.4,2026-12-25,d48ddd0,pagg_slice,signoff,0.0,0.0,6.7,,0,3139.9,release run from a clean checkout beside the lock: SIGNOFF PASS with the release bars (29 checks); record matched
release-1.4,2026-12-25,d48ddd0,pagg_top,signoff,0.0,0.0,11.7,,0,6386.4,release run: release 1.3's top as ECO 2's start; SIGNOFF PASS with the release bars (30 checks); record 19 of 19
release-1.4,2026-12-25,d48ddd0,pagg_top_eco2,signoff,0.0,0.0,11.7,,0,6386.4,release run: ECO'd top SIGNOFF PASS with the release bars (31 checks); frozen 19 of 19; 0 cells added/removed/moved/resized; 26 nets rerouted; 8 spares used; 20 of 21 steps in 4571 s (equiv-top-eco2 inconclusive)
handoff-1.4,2026-12-25,d48ddd0,both,handoff,,,,,,,make handoff in the release-1.4 checkout: 14 of 14 and 15 of 15; top views from the ECO'd top
ci-1.4,2026-12-25,eacac7c,both,ci,,,,,,,CI dry run on a clean clone with an empty HOME: 13 of 13 steps in 875 s (ECO 2's source checks and patched unit testbenches included)
synth-15a,2026-12-25,a0b5f0f,pagg_top,synthesis,0,0,,,,5440.1,release 1.4's RTL balanced: 33480 cells; 54.2% in release 1.3's outline
synth-15b,2026-12-25,74aa9d3,pagg_top,synthesis,0,0,,,,5375.5,area first: 32626 cells; 53.9%; estimate +4 ps at 1250 ps
layout-1g-a,2026-12-25,9824b5f,pagg_slice_1g,eco,0.0,0.0,12.5,0,,,first 1 GHz slice: placed +76.8 ps (ideal clocks); after the tree +17.5; routed +59.8 ps; RVT 97.1%
layout-1g-a,2026-12-25,9824b5f,pagg_top_1g,eco,0.0,0.0,12.2,90,,,first 1 GHz top on the 800 MHz grid: placed +65.6 ps; after the tree -8.2; global route -1.6; routed +1.1 ps; RVT 90.7%
ir-1g-a,2026-12-25,9824b5f,pagg_top,ir,,,,,,,800 MHz grid at 1 GHz currents: VDD 1.62%; VSS 2.22% (fail)
ir-1g-b,2026-12-25,9824b5f,pagg_top,ir,,,,,,,four VDD sites near the pin columns (outer rows) to VSS: VDD 2.12% (fail); VSS 1.73%
ir-1g-c,2026-12-25,9824b5f,pagg_top,ir,,,,,,,four VDD sites near the pin columns (inner rows) to VSS: VDD 2.50% (fail); VSS 1.75%
ir-1g-d,2026-12-25,9824b5f,pagg_top,ir,,,,,,,VDD corner sites to VSS: VDD 1.69%; VSS 2.17% (fail)
ir-1g-e,2026-12-25,9824b5f,pagg_top_1g,ir,,,,,,,M9 pairs at 7.143 um on a routed trial of the 1 GHz top: VDD 1.49%; VSS 1.87%
ir-1g-f,2026-12-25,9824b5f,pagg_top_1g,ir,,,,,,,as ir-1g-e with the corner sites to VSS: VDD 1.54%; VSS 1.84%
ir-1g-g,2026-12-25,9824b5f,pagg_top_1g,ir,,,,,,,as ir-1g-e with the outer column's inner sites to VSS: VDD 1.59%; VSS 1.85%
layout-1g-b,2026-12-25,3d74119,pagg_top_1g,eco,0.0,0.0,12.2,90,,,1 GHz top with M9 pairs at 7.143 um: routed +0.9 ps; RVT 90.7%; final DEF equal to the trial's
timing-1g-b,2026-12-25,3d74119,pagg_top_1g,signoff,0.0,0.0,,,,,sign-off slack and electrical only: slack 36 of 36; electrical 13 of 13
ci-1.5a,2026-12-25,3d74119,both,ci,,,,,,,CI dry run on a clean clone with an empty HOME: 12 of 12 steps in 592 s (1 GHz slice through global placement and its early check included)
record-1.5,2026-12-25,3d74119,pagg_slice,signoff,0.0,0.0,6.7,,0,3139.9,make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS; 24 of 24 steps in 4228 s
record-1.5,2026-12-25,3d74119,pagg_top,signoff,0.0,0.0,12.7,,0,6353.4,SIGNOFF PASS; setup +130.8 ps; IR 1.29% VDD 1.77% VSS
record-1.5,2026-12-25,3d74119,pagg_slice_1g,signoff,0.0,0.0,11.5,,0,3187.1,SIGNOFF PASS at 1.000 ns; setup +60.3 ps; IR 0.32% VDD 0.71% VSS
record-1.5,2026-12-25,3d74119,pagg_top_1g,signoff,0.0,0.0,11.6,,0,6436.4,SIGNOFF PASS at 1.000 ns; setup +5.2 ps; flat +21.9/+2.0 ps; IR 1.49% VDD 1.87% VSS
release-1.5,2026-12-25,a13b3df,pagg_slice,signoff,0.0,0.0,6.7,,0,3139.9,release run from a clean checkout beside the lock: SIGNOFF PASS with the release bars (29 checks); record matched
release-1.5,2026-12-25,a13b3df,pagg_top,signoff,0.0,0.0,12.7,,0,6353.4,SIGNOFF PASS with the release bars (30 checks); setup +130.8 ps; flat +152.5/+6.7 ps
release-1.5,2026-12-25,a13b3df,pagg_slice_1g,signoff,0.0,0.0,11.5,,0,3187.1,SIGNOFF PASS with the release bars at 1.000 ns (29 checks); setup +60.3 ps
release-1.5,2026-12-25,a13b3df,pagg_top_1g,signoff,0.0,0.0,11.6,,0,6436.4,SIGNOFF PASS with the release bars at 1.000 ns (30 checks); setup +5.2 ps; flat +21.9/+2.0 ps; 24 of 24 steps in 3568 s
handoff-1.5,2026-12-25,a13b3df,all,handoff,,,,,,,make handoff in the release-1.5 checkout: 16 of 16 for each slice and 17 of 17 for each top
ci-1.5,2026-12-25,c3e1a80,all,ci,,,,,,,CI dry run on a clean clone with an empty HOME: 12 of 12 steps in 479 s
synth-ram64,2026-12-25,c7c9ee8,pagg_top_ram64,synthesis,0,0,,,,10188.5,32479 cells and 8 fakeram_256x64; 3.0 um2 above the 800 MHz top; starting utilization 53.92%
ram64-a,2026-12-25,c7c9ee8*,pagg_top_ram64,global route,,,,59662,,,working tree of c7c9ee8 without its routing setting; stopped (GRT-0232): repair of limits on the global route buffered 12572 nets with 15930 cells; first route 184 edges
ram64-b,2026-12-25,c7c9ee8,pagg_top_ram64,eco,0.0,0.0,12.7,186,0,,routed with the global route's repair of limits left out; setup +71.5 ps in the flow; 742 hold and 1631 limit buffers in the ECO
so-ram64-a,2026-12-25,c7c9ee8,pagg_top_ram64,signoff,0.0,0.0,12.4,,0,6546.5,whole sign-off of ram64-b: 28 passed; levels and record failed (no slice run in that build; no record row yet); setup +88.8 ps
ir-ram64-a,2026-12-25,c7c9ee8,pagg_top_ram64,signoff,,,,,,,power and ir after the slice's own run: VDD 1.29% VSS 1.77% at the slices' pins; SRAM block 0.69% VDD 1.08% VSS; 264.6 mW with slices
record-1.6,2026-12-25,4a58193,pagg_slice,signoff,0.0,0.0,6.7,,0,3139.9,make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS; figures equal to release-1.5's
record-1.6,2026-12-25,4a58193,pagg_top,signoff,0.0,0.0,12.7,,0,6353.4,SIGNOFF PASS; setup +130.8 ps; flat +152.5/+6.7 ps; figures equal to release-1.5's
record-1.6,2026-12-25,4a58193,pagg_slice_1g,signoff,0.0,0.0,11.5,,0,3187.1,SIGNOFF PASS at 1.000 ns; figures equal to release-1.5's
record-1.6,2026-12-25,4a58193,pagg_top_1g,signoff,0.0,0.0,11.6,,0,6436.4,SIGNOFF PASS at 1.000 ns; setup +5.2 ps; figures equal to release-1.5's
record-1.6,2026-12-25,4a58193,pagg_top_ram64,signoff,0.0,0.0,12.4,,0,6546.5,SIGNOFF PASS; setup +88.8 ps; flat +88.9/+6.7 ps; IR 1.29% VDD 1.77% VSS; 34 of 34 steps in 5386 s after a restart (the first attempt stopped on a full disk after building the layouts)
handoff-1.6,2026-12-25,544aab5,all,handoff,,,,,,,make handoff in the release-1.6 checkout: 16 of 16 for each slice and 17 of 17 for each of the three tops in 255 s
ci-1.6,2026-12-25,544aab5,all,ci,,,,,,,CI dry run on a clean clone with an empty HOME: 13 of 13 steps in 824 s (beside the release run)
release-1.6,2026-12-25,544aab5,pagg_slice,signoff,0.0,0.0,6.7,,0,3139.9,release run from a clean checkout beside the lock: SIGNOFF PASS with the release bars (29 checks); record matched
release-1.6,2026-12-25,544aab5,pagg_top,signoff,0.0,0.0,12.7,,0,6353.4,SIGNOFF PASS with the release bars (30 checks); setup +130.8 ps; flat +152.5/+6.7 ps
release-1.6,2026-12-25,544aab5,pagg_slice_1g,signoff,0.0,0.0,11.5,,0,3187.1,SIGNOFF PASS with the release bars at 1.000 ns (29 checks); setup +60.3 ps
release-1.6,2026-12-25,544aab5,pagg_top_1g,signoff,0.0,0.0,11.6,,0,6436.4,SIGNOFF PASS with the release bars at 1.000 ns (30 checks); setup +5.2 ps; flat +21.9/+2.0 ps
release-1.6,2026-12-25,544aab5,pagg_top_ram64,signoff,0.0,0.0,12.4,,0,6546.5,SIGNOFF PASS with the release bars (30 checks); setup +88.8 ps; flat +88.9/+6.7 ps; IR 1.29% VDD 1.77% VSS; 34 of 34 steps in 6571 s
eoq-tests,2026-12-25,7e92204*,pagg_top,simulation,,,,,,,packer unit bench +test=flush_wait: 8 of 15 scenarios fail on release 1.6's packer (flag on the waiting destination; no header-only message) and 15 of 15 pass on 20f0a9b; top end-of-query bench fails on release 1.6's packer (MESSAGES 1) and passes on 20f0a9b
record-1.7,2026-12-25,20f0a9b,pagg_slice,signoff,0.0,0.0,6.7,,0,3139.9,make signoff SIGNOFF_FLAGS=--record from a clean checkout: SIGNOFF PASS; final DEF equal to the one release 1.6's commit builds
record-1.7,2026-12-25,20f0a9b,pagg_top,signoff,0.0,0.0,13.3,,0,6410.7,SIGNOFF PASS; setup +78.5 ps (release 1.6: +130.8); flat +78.5/+6.7 ps; 2479 hold buffers
record-1.7,2026-12-25,20f0a9b,pagg_slice_1g,signoff,0.0,0.0,11.5,,0,3187.1,SIGNOFF PASS at 1.000 ns; figures equal to release-1.6's
record-1.7,2026-12-25,20f0a9b,pagg_top_1g,signoff,0.0,0.0,11.5,,0,6589.3,SIGNOFF PASS at 1.000 ns; setup +11.6 ps; flat +10.8/+3.1 ps
record-1.7,2026-12-25,20f0a9b,pagg_top_ram64,signoff,0.0,0.0,3.1,,0,6543.0,SIGNOFF PASS but setup +1.4 ps; flat hold -1.0 ps at port registers failed make signoff (33 of 34 steps in 6143 s); the ECO's repair of limits buffered 1470 nets (RSZ-9972: nets into or over blocks)
ram64-c0,2026-12-25,7e92204*,pagg_top_ram64,eco,0.0,0.0,13.1,105,0,,crosstalk cures off and global-route repair still left out: 46 repair and 1047 hold buffers in the ECO; setup +45.0 ps in the flow; not signed off
ram64-c,2026-12-25,7e92204*,pagg_top_ram64,eco,0.0,0.0,12.6,108,0,,crosstalk cures off and global-route repair back: 2 nets buffered at global route; 44 repair and 1037 hold buffers in the ECO; sign-off slack +97.0/+12.6 ps; flat +96.4/+6.7 ps
record-1.7,2026-12-25,829cbce,pagg_top_ram64,signoff,0.0,0.0,12.6,,0,6251.6,in the record-1.7 checkout after the derivative's change: slice run again then the derivative with --record: SIGNOFF PASS; setup +97.0 ps; 263.9 mW with slices; IR 1.29% VDD 1.77% VSS
release-1.7,2026-12-25,bb0c686,pagg_slice,signoff,0.0,0.0,6.7,,0,3139.9,release run from a clean checkout beside the lock: SIGNOFF PASS with the release bars (29 checks); record matched; final DEFs of all five equal record-1.7's
release-1.7,2026-12-25,bb0c686,pagg_top,signoff,0.0,0.0,13.3,,0,6410.7,SIGNOFF PASS with the release bars (30 checks); setup +78.5 ps; flat +78.5/+6.7 ps
release-1.7,2026-12-25,bb0c686,pagg_slice_1g,signoff,0.0,0.0,11.5,,0,3187.1,SIGNOFF PASS with the release bars at 1.000 ns (29 checks); setup +60.3 ps
release-1.7,2026-12-25,bb0c686,pagg_top_1g,signoff,0.0,0.0,11.5,,0,6589.3,SIGNOFF PASS with the release bars at 1.000 ns (30 checks); setup +11.6 ps; flat +10.8/+3.1 ps
release-1.7,2026-12-25,bb0c686,pagg_top_ram64,signoff,0.0,0.0,12.6,,0,6251.6,SIGNOFF PASS with the release bars (30 checks); setup +97.0 ps; flat +96.4/+6.7 ps; IR 1.29% VDD 1.77% VSS; 34 of 34 steps in 5703 s
ci-1.7,2026-12-25,bb0c686,all,ci,,,,,,,.ci/run on a clean clone with an empty HOME: 13 of 13 steps in 673 s
handoff-1.7,2026-12-25,bb0c686,all,handoff,,,,,,,make handoff in the release-1.7 checkout: 16 of 16 for each slice and 17 of 17 for each of the three tops in 234 s
