run,level,commit,stage,setup_wns_ps,setup_tns_ns,hold_wns_ps,overflow,drc,cell_area_um2,placed_cells,utilization_pct,note
0,cpr_tributary,3290f3e+,detailed placement,-105,-35.18,,,,,,61,first trial with two lanes at 89k cells; TNS counted twice because SI was tied to D; core later resized; no record
1,cpr_tributary,3290f3e+,detailed placement,-333.9,-86.08,11.0,0,,12576,99779,46,first RTL at two lanes with per-lane 9-tap filters; scan flops swapped in; clock ideal
2,cpr_tributary,06c29a5+,detailed placement,-349.5,-80.98,10.1,0,,11879,94584,56,one lane with the 33-cycle filter before the area changes of 55821c5; core sized for this netlist
3,cpr_tributary,104e2ec,detailed placement,-197.6,-26.38,10.4,0,,11063,85283,55,RTL of 55821c5 (bounded widths, Booth-recoded FIR) on a core resized to 178.20 by 117.72 um
4,cpr,104e2ec,floorplan,,,,,,2174,18048,,top's own logic at synthesis with the partitions as black boxes; four partitions in one column with 6.48 um channels on a 183.60 by 535.68 um die
5,cpr_tributary,e087233+,floorplan,-113.4,-32.08,,,,10174,74511,,registered FIR digits and the multiplier operands of e087233 with Booth multipliers and carry-save trees in synthesis; stopped at the floorplan's repair because its paths showed ripple-carry adders
6,cpr_tributary,e087233+,floorplan,-91.9,-38.18,,,,10407,76311,,FIR in three partial sums; ABC targets of 450 and 550 ps gave the same netlist because the flow's ABC script ignores the target
7,cpr_tributary,e087233+,floorplan,-92.9,-20.45,,,,10306,75294,,FIR in five partial sums with the flow's five-round ABC script; stopped when run 8 showed no violation at the same stage
8,cpr_tributary,e087233+,detailed placement,-38.2,-1.87,-12.3,0,,10304,70460,52,ABC in a single round; scan enable tree and chains stitched (9338 flops in 8 chains); old core of 178.20 by 117.72 um
9,cpr_tributary,6959a7c,detailed placement,-32.2,-1.71,-12.3,,,10283,70224,56,core resized to 169.56 by 113.40 um for 56%; scan enable tree of 1434 buffers and 8 chains of 1167 or 1168 flops from the flow's hooks
9,cpr_tributary,6959a7c,clock tree,-8.1,-0.03,8.7,,,,,57,clock tree of 717 LVT buffers over 66 roots; skew 76.6 ps and latency 318 to 395 ps at SS; repair after the port budgets were read again with the tree
9,cpr_tributary,6959a7c,global route,-19.5,,,0,,,,,no overflow; M2 50% and M3 30% used; repair after global routing left -19.5 ps and inserted 90 hold buffers
9,cpr_tributary,6959a7c,detailed route (first pass),,,,0,13239,,,,first of the router's passes took 33 minutes at 8 threads and left 13239 violations; 7300 of them on M2 (end-of-line keep-out, recheck, shorts) while M5 and M6 hold 3% of the wire; not finished at this commit
10,cpr,6a6164d+,floorplan,,,,,,2540,15730,92,top synthesized with the single-round ABC (15730 cells) and floorplanned with the abstract of run 9's partition after the clock tree; die 174.96 by 518.40 um with 6.48 um channels
9,cpr_tributary,6959a7c,detailed route (second pass),,,,0,1512,,,,second pass took 44 minutes and left 1512 violations (M2 eolKeepOut 450 and recheck 217 the largest); later passes had not finished at this commit
9,cpr_tributary,6959a7c,detailed route,,,,0,0,,,,router converged after four passes and repair rounds in 2 h 43 min at 8 threads; 257041 um of wire with M5 and M6 under 4%
9,cpr_tributary,6959a7c,finish,3.3,0,-2.1,,0,10947,79079,59.4,fill and GDS; the flow's final report with SS and FF loaded together gives hold -2.1 ps on 5 endpoints
9,cpr_tributary,6959a7c,sign-off,3.3,0,-55.4,,0,10887,79079,59.4,signoff FAIL on rtl (array words renamed by synthesis) ir (1.53% against 0.4%) slack (hold from scan_in in shift and capture; -4.4 ps at FF in func) electrical (delay-line clock slew 243 ps; scan ports unbuffered); 24 checks passed including drc lvs routing gatesim equiv crossings; power 50.7 mW
12,cpr_tributary,7d6ad2e,ECO (stopped in detailed route),3.3,,10.0,,544888,,,,ECO on run 9's routed database: 2 macro clock buffers 16 scan port buffers 237 hold buffers and +10.0 ps hold before routing; the incremental detailed route rerouted the whole block and its first pass had 544888 violations at 40% with or without the guides of unchanged nets; stopped twice
11,cpr,6d2f00d+,clock tree,-244.4,-3.6,-15.8,102156,,,,,top on the RTL before 7d6ad2e; strip region and side columns; 4 chains and 34 lockup latches stitched; tree balanced to the partition views by 15 delay buffers; figures one corner a session; the stock global router took no route over a partition
13,cpr,309f323,detailed route (stopped),-52.8,-1.98,,57039,80068,,,,top on the current RTL; 4 chains of 388 to 389 flops; stock global router with -allow_congestion after 10 rounds; detailed router's first pass had 80068 violations at 80% and was stopped; CUGR is the committed router since
14,cpr,2ed6b51,global route,-71.0,-2.4,,1495,,,26155,,top on the current RTL with CUGR; setup one corner a session at SS after global routing; 249 hold buffers; detailed routing was in its first pass at this commit
14,cpr,2ed6b51+,detailed route,,,,1495,0,,,,CUGR guides with 1495 overflowed cells; four passes (3431 259 18 0 violations) in 65 min at 7 threads; 221288 um of wire with 88662 um on M7
14,cpr,2ed6b51+,finish,-1126.6,,-492.8,,0,2820.7,22108,,fill needed fillers of every Vt (b58a0ca); extracted parasitics with both corners in one session; CUGR had detoured strip nets through the die margin
14,cpr,e45013d,sign-off,-1126.6,-118.1,-492.8,,,2820.7,22108,,FAIL electrical slack clocks ir lvs; PASS rtl equiv bench gatesim (24 of 24) routing crossings power; drc still running at this commit
16,cpr,b58a0ca,global route,-200.7,-13.37,-262.0,1149,,,,,run 14's tree database routed again with the smaller reserve; timing from CUGR's routes in the routing session
16,cpr,b58a0ca,detailed route,,,,1149,0,,,,five passes (4412 502 289 10 0 violations) in 76 min at 6 threads
16,cpr,a455d05,sign-off without drc,-226.4,-6.78,-111.9,,,2820.7,22108,,engineering run (--only; no drc mutants levels); FAIL slack electrical clocks ir; lvs passes once its pending row is removed; hold -46.7 ps in func and -111.9 ps in shift from scan_in
17,cpr,337166b,ECO before routing,-15.8,-0.05,-2.0,1186,,,,,ECO on run 16's routed database with extracted parasitics: 639 symbol-input hold buffers out; lockup latch clock buffers; about 150 hold buffers; hold figure on clk only (reg_clk held out of the repair; scan_in into the register file -290 ps at FF in the session); the first attempt at 9872b94 stopped at GRT-0076 without pin access
15,cpr_tributary,544b60b,detailed placement,-38.8,,-11.6,,,10940,,56.9,from synthesis with the sign-off fixes moved ahead of routing; run 9's pins from the generated list; flow's report with both corners before the tree
15,cpr_tributary,544b60b,clock tree,-20.9,-0.10,13.9,,,11611,,60.4,delay-line clock buffers and scan_in timed before repair; 6305 hold buffers at a 15 ps margin; skew 160.7 ps at SS (run 9 77.0)
15,cpr_tributary,544b60b,global route,-35.5,-1.18,15.0,0,,,,60.5,setup repair at global route held to the worst 5% of endpoints; SS alone -35.5 ps and hold +35.1 ps; scan_in hold +70.7 ps at SS
15,cpr_tributary,544b60b,detailed route (killed),,,,,7946,,,,second pass at 60% with 7946 violations (first pass 11238) when the kernel killed it for memory at 26 GB while the top's ECO and the CI trial ran beside it
17,cpr,f4de7d8,detailed route and finish,-72.7,-0.95,-2.7,1186,0,,,,ECO's full reroute converged (4180 517 then 2 2 0 violations); one corner a session on the flow's extraction: func SS setup -72.7 ps (CORDIC) hold +13.5 ps; FF setup +223.5 ps hold -2.7 ps (SI pins); shift SS hold +13.5 ps; not run through the sign-off command
15,cpr_tributary,544b60b,detailed route (killed again),,,,,15400,,,,second attempt killed for memory at 25 GB in its second pass (first pass 15400 violations) while the top's sign-off and the ECO of run 18 ran beside it
17,cpr,4b0dbdf,Vt swap ECO (trial),-18.1,,2.8,,,,,,vt_swap_eco.tcl on run 17's routed database in the flow's two-corner session: setup at SS -72.7 to -22.2 ps with 479 swaps to SLVT and back for hold; with the capturing registers added (d3dc7ab) -18.1 ps with 456 swaps and 31.3% SLVT; FF hold -2.7 to +2.8 ps; no new routing
18,cpr,389f5ab,ECO and detailed route,-31.0,,,997,0,2817.6,,,ECO on run 16's routed top with run 9's views: 639 symbol-input hold buffers out; 12 to 14 delay buffers a partition bring the lockup latches to the mean arrival; setup repaired to a 40 ps margin (-15.2 ps before routing; 2050 cells resized of which 1501 to another Vt; 167 hold buffers); CUGR then detailed route 4314 544 298 7 0 violations in 2 h 3 min at 6 threads; routed -31.0 ps at SS with 33.9% SLVT
18,cpr,9262f1d,Vt swap ECO and finish (first version),-27.0,,-93.4,,11087,2817.6,,,1075 SLVT cells with 50 ps of slack back to LVT then swaps; sign-off without drc: setup -27.0 ps (CORDIC) hold -93.4 ps (lockup latch D pins) shift hold -96.0 ps (scan input to the register file) 118 slew misses (HB delay cells of the ECO) clock slew 95.8 ps at TT IR 9.51% and 9.19%; routing 11087 findings because the database was written after extraction (passes without the swaps)
15,cpr_tributary,544b60b,detailed route,,,,0,0,,,,third attempt alone on the machine: 15400 1805 1041 40 2 2 0 violations in 3 h 6 min at 8 threads; peak 26.8 GB; 259015 um of wire
15,cpr_tributary,509852e,Vt swap ECO and finish,-12.2,,3.0,,,,,,153 swaps; 14400 of 79879 cells SLVT (18.0%); setup -12.2 ps at SS (frequency lane fourth-power partial sum) and hold +3.0 ps in the flow's two-corner session; the build was lost during its views and sign-off
18,cpr,509852e,Vt swap ECO and finish (corrected),-31.1,,,,0,2817.6,,,extraction in a session of its own; 29.4% SLVT; checks without drc: routing equiv gatesim (24 of 24) crossings power macros grid placement passed; the build was lost before the rest reported
19,cpr_tributary,00fab9f,clock tree,-20.9,,13.9,,,,,,run 15's flow rebuilt from a clean checkout by make views-cpr_tributary at 12 threads; the same as run 15 through the tree: 66957 cells in synthesis; 10939 um2 placed; 6305 hold buffers; skew 160.7 ps at SS
19,cpr_tributary,00fab9f,global route,,,,0,,11627,,60.5,no overflow; M2 at 51% of its resource and M5 and M6 under 3%
20,cpr,476cc16,global route,-977.3,-123.4,-237.1,2876,,,,,top on run 19's early abstract (clock tree database with placement parasitics) and the grid of 58cc0f7; 3079 hold buffers at the tree against misses only the two-corner session reads; CUGR detoured nine CORDIC nets and the register clock root by 560 to 744 um; detailed route stopped
21,cpr,5b67f16,global route,-225.5,,-226.5,1436,,,,,run 21b: as run 20 with only the strip's second M5 strap set (PDN_SECOND_SETS=M5); no second set at all (run 21a) 1496 overflows and -215.9 ps; the second M6 set at the strip's ends alone 2729 to 3088 overflows and -1028 ps
19,cpr_tributary,00fab9f,detailed route,,,,,0,,,,nine passes (15437 1799 1082 35 10 4 3 3 0 violations) in 3 h 17 min at 12 threads against run 15's 3 h 6 min at 8; peak 29.7 GB; 259008 um of wire; the Vt swap ECO was running at this commit
19,cpr_tributary,26ff8ac,Vt swap ECO,-11.7,,2.3,,,,79879,,flow extraction; -12.1 ps before; 151 cells swapped in 12 passes; 18.0% SLVT
19,cpr_tributary,c5a91ec,sign-off,-11.7,-0.027,2.3,,0,11099.5,79879,60.5,finished again with the scan port net names swapped; SIGNOFF FAIL: rtl ir record (stale pending rows and record) and open slack electrical; 24 passed; IR 0.39%; 51.3 mW; 2 slew pins at 217 and 211 ps; own checks pass but utilization
19,cpr_tributary,00c6abb,sign-off,-11.7,-0.027,2.3,,0,11099.5,79879,60.5,SIGNOFF OPEN: 27 passed; open slack (4 endpoints) and electrical (2 slew pins)
22e,cpr,c5a91ec-,ECO,,,,1510,,,,,trial of the register clock cut and the ECO from global route on run 21b's placement and the early abstract: 1516 hold buffers at the tree; stopped at ODB-0445 in the ECO's setup repair; no record of its own (run 22's record)
22,cpr,c5a91ec,clock tree,-66.6,-0.715,,,,,,,register clocks cut from the two-corner hold repair: 1402 hold buffers (run 20: 3079); 16 delay buffers hold the register tree back; repair 21 min
22,cpr,c5a91ec,global route,-223.3,-14.55,,1319,,,,,1139 nets overflowed; fast corner +7.4 ps
22,cpr,c5a91ec,ECO and detailed route,-64.4,-0.485,12.4,1372,0,,,,placement parasitics; 758 symbol-input hold buffers out and 969 in; register clocks' hold at FF -63.1 to +12.4 ps with 15 buffers; detailed route 5110 to 0 in 42 passes (1 h 3 min at 8 threads); hold figure is the FF-only session's
22,cpr,c5a91ec,Vt swap ECO,-129.9,-2.79,,,,,21269,,flow extraction: -142.0 before; 1363 SLVT back to LVT and 531 swapped; 31.5% SLVT
22,cpr,c5a91ec,sign-off,-129.9,-2.751,-52.1,,0,2779.1,21269,,SIGNOFF FAIL: drc (466 M4.W.3 and 40 M5.AUX.3 markers) and record; open ir (VDD 2.13%) slack clocks electrical (154 slew pins) levels; 23 passed incl. lvs rtl equiv routing gatesim 24/24; 229.0 mW; own checks: flush of 36 chains passes; IR sum 2.52%; flat hold -68.2 ps; partitions' insertion -48.0 to +27.9 ps
23a,cpr,f6d94f9,clock tree,,,,,,,,,stopped at once: EST-0104 (insert_buffer on parasitics from before the tree builder's delay buffers came out)
23b,cpr,f6d94f9,clock tree,,,,,,,,,each copy balanced on its own; before repair the copies stood -6.4/+10.2 -1.5/+0.1 -2.9/+3.2 -1.6/+9.8 ps (SS/FF) with 19 register delay buffers; stopped by hand in setup repair
23c,cpr,fcfe4e4,clock tree,-122.9,-0.560,,,,,,,each copy balanced on its own: -4.7/+8.2 +4.5/+4.9 +5.8/+5.3 -0.7/+9.0 ps (SS/FF) after repair (run 22's tree: +41.8/+49.0 to +107.1/+124.0); 21 register delay buffers; 691 hold buffers on 255 endpoints (run 22: 1402 on 339); setup at SS alone -64.9 ps; the step's -122.9 ps is FF on a reg_clk lockup path; repair 48 min at 4 threads
24r,cpr_tributary,8c5159a-,routed ECO,10.3,,2.3,,483,,,,trial of the routed ECO on run 19's database after the Vt swap ECO: one slew buffer and two nets to route again; the router's incremental pass took 43 min at 8 threads and 27 GB and left 483 violations (463 M1 and M2 spacing); the first rule-repair pass cleared six in 20 min; stopped; out of the chain since 8c5159a
24,cpr_tributary,8c5159a,Vt swap ECO,10.3,0.0,2.3,,,,79879,,run 19's routed database; scan flops may take their Vt twin: 131 swaps in 7 passes from -12.1 ps; 18.0% SLVT; then the grid via ECO rebuilt 80350 vias with one-track M4 under the partition's own names
25r,cpr,95a18d3-,routed ECO,-77.0,-0.644,,,3452,,,,trial on run 22's database after the Vt swap ECO (-96.5 ps): 18 slew buffers, 149 setup and 91 hold buffers, 371 resized; 1279 nets to route again; the incremental pass took 43 min at 6 threads and left 3452 violations (3087 and 54 min with guides on every net); the first rule-repair pass reached 10% in 8 min; stopped
25,cpr,e1c6fc8,Vt swap ECO,-96.5,-2.143,,,,,21269,,run 22's routed database; scan flops may take their Vt twin: -142.0 ps before, 1363 SLVT back to LVT and 531 swapped at the 31.5% cap; then the strip's M8 ECO (152 shapes out, 72 in); routed ECO left out
24,cpr_tributary,e1c6fc8,sign-off,10.3,0.0,2.3,,0,11099.5,79879,60.5,SIGNOFF FAIL: slack and record on the stale pending row and recorded setup figure (both brought up to date after the run) and open electrical (2 slew pins at 217 and 211 ps); 26 passed incl. drc lvs equiv ir 0.39% gatesim 16/16; 51.3 mW; own checks pass but utilization
25,cpr,e1c6fc8,sign-off,-96.3,-1.895,-52.2,,0,2779.1,21269,,SIGNOFF FAIL: ir drc record on stale pending rows and the recorded setup figure (brought up to date after the run); open slack clocks electrical (141 slew pins) levels; 22 passed incl. lvs rtl equiv routing gatesim 24/24; drc clean on 188 windows; worst drop 1.90% (VSS); 229.1 mW; own checks: flush of 36 chains passes and fails with chain 2 cut; IR sum 2.29%; flat -96.3/-68.4 ps; clock arrival -73.3 to +11.2 ps
24,cpr_tributary,b0bd14b,sign-off,10.3,0.0,2.3,,0,11099.5,79879,60.5,second sign-off of run 24's final database after the pending row and record were brought up to date: SIGNOFF OPEN; 28 passed; open electrical only (2 slew pins at 217.1 and 210.5 ps at SS on one net); a probe swapping the net's BUFx5 driver to SLVT read 210.9 ps (62 ps at the driver: the wire dominates); no record
26,cpr,b0bd14b,Vt swap ECO,-1414.6,-173.797,-915.2,,0,,,,top from synthesis with the one-micro-rotation CORDIC and per-copy partition clock balancing on run 24's partition views; ECO before routing -59.9 ps; detailed route 0 violations in 74 min; the Vt swap ECO then read -1414.6 ps setup and -915.2 ps hold on the extracted wires (-1298.6 ps after its swaps); not yet diagnosed; finish and views were built and no sign-off was run; no record
27,cpr_tributary,b7812e1,global route,-29.8,,15.0,0,,11594,,56,configuration of 50c7fcb to the clock tree and SLEW_MARGIN of b7812e1 from global route; 56% outline (core 180.36 by 115.56 um); placement 53% (10955 um2); repair after global routing with SLEW_MARGIN 15 found no slew violation to repair; 98 buffers and 119 hold buffers; CTS -16.4 ps; detailed route follows
28,cpr,b7812e1,global route,-2591.6,-882.966,-1159.3,2169,,,,,run 28a: early top on run 27's clock-tree views, strip 36.72 um, die 190.08 by 527.04 um; 3756 wire overflow; 99 detoured nets (5 clock) up to 650 um through the die margins and channels; 897 slew violations; record run28_top_strip.rst
28,cpr,b7812e1,global route,-369.6,-12.838,-432.1,1245,,,,,run 28b: as 28a with the strip at 45.36 um (die 190.08 by 535.68 um, then commit 676e9f3); 1058 wire overflow; 24 detoured nets (no clock); 267 slew violations; worst path the combiner's averaging logic; record run28_top_strip.rst
27,cpr_tributary,f0266b1,Vt swap ECO,10.2,0.0,5.0,0,0,11058.8,79332,55.6,detailed route 0 violations in 1 h 32 min (30.1 GB); -5.6 ps before the swaps; 111 cells swapped; SLVT 18.3%; synthesis to views 2 h 57 min at 12 threads; record run27_partition_outline.rst
27,cpr_tributary,f0266b1,sign-off,10.2,0.0,5.0,,0,11058.8,79332,55.6,SIGNOFF FAIL only on the stale pending row for electrical (now clean) and on record (new outline's areas); 27 passed incl. drc lvs equiv ir 0.35% gatesim 16/16 mutants; 51.3 mW; own checks all pass (utilization 55.6%)
27,cpr_tributary,2ab13ca,sign-off,10.2,0.0,5.0,,0,11058.8,79332,55.6,SIGNOFF PASS: 29 passed (second sign-off after the stale rows left pending and signoff.csv took run 27's figures); drop 0.35%; 51.3 mW; mutants 93.3% and 75% of control
29,cpr,f0266b1,global route,-402.7,-9.683,-423.6,1365,,,,,top from synthesis on run 27's routed partition views; die 190.08 by 535.68 um with the 45.36 um strip; 912 wire overflow; 342 slew violations; per-copy partition balance at the tree -4.3 to +4.9 ps at SS
29,cpr,f0266b1,ECO before routing,-26.0,,10.3,,,,,,placement parasitics; -99.0 ps before repair; far-pin step: 24 port buffers moved, 35 pin buffers and 4 tie cells; 10 symbol-input hold buffers out; lockup latches 607 to 624 ps against a mean of 721 ps at SS; register clocks' hold at FF -115.0 to +10.3 ps
29,cpr,f0266b1,Vt swap ECO,-201.0,,-316.0,,0,,18464,,detailed route 0 violations in 53 min (14.6 GB); extracted wires -277.8 ps before 276 swaps; worst setup in the combiner's averaging loop (average_q[20] to average_q[35], logic depth, cells nearly all SLVT); worst hold at SS bist_start (reg_clk) to bist_start_previous -130.8 ps; chain 1 h 27 min; finish and views built, no sign-off; record run29_top_new_outline.rst
29,cpr,4f783aa,sign-off,-201.0,-4.99,-23.6,,,,,,read before it ended (drc, record and levels not yet read): open slack (-201.0 ps setup on the averaging loop; hold -5.7 ps SS to -23.6 ps FF on its scan inputs) electrical (231 slew pins at SS) clocks (116.3 ps clock slew at TT); FAIL ir (VDD 2.193% at window memory 0; new pending row cpr:ir); lvs equiv rtl routing gatesim 24/24 crossings mutants pass
29,cpr,f0266b1,own checks,-201.0,,-23.6,,,,,,own checks on run 29 with run 27's partition: chains and both flushes (36 chains; 11969 bits; cut chain 2 fails) and physical pass; flat timing the same misses as the top alone; partitions' flops +30.9 to +43.2 ps after the top's at SS against 20; IR sum not run (no top sign-off report)
30,cpr,275fa22,global route,-98.3,-0.30,-409.6,387,,,,,new averaging loop (RTL 52bb77a); overflow 387 nets and 4 wire overflow against run 29's 1365 and 912; chain from synthesis at 8 threads 1 h 33 min to views
30,cpr,275fa22,Vt swap ECO,-29.4,,-311.2,,0,,19632,,ECO before routing -52.0 ps; detailed route 0 violations in 55 min (14.5 GB); 41 swaps; 11 slew pins left after the slew passes (21 before); worst setup u_reset_control.core_reset_n to u_tributary3/rst_n; ECO leaf sizing not yet across Vt
30,cpr,275fa22,sign-off trial,-29.4,-0.03,,,,,,,from a copy of the checkout (lock had nothing to compare; partition power from its Liberty view only): slack open on the reset path alone; hold met in every mode; electrical 11 pins at SS; clocks met (row cpr:clocks stale); ir VDD 2.155%; lvs equiv rtl routing gatesim mutants pass; drc not finished (stopped)
31,cpr,3b54913,Vt swap ECO,14.1,,-298.2,387,0,,19620,,M7 strap beside the west window memory; reset register clocked one buffer early; ECO before routing -44.4 ps; register hold +10.3 ps; detailed route 0 violations in 59 min; 44 swaps; 7 slew pins; SLVT 25.1%; hold buffers 2.23% of cell area
31,cpr,3b54913,sign-off,16.0,,-5.9,,0,2776.9,,,make signoff-run-cpr -j 8 (65 min; drc 3907 s on 216 of 1080 windows): SIGNOFF FAIL with 24 passed; open slack (hold -5.9 ps at FF on two arctangent scan inputs) and electrical (7 slew pins; worst 392.7 ps at wire1119/A); fail clocks (83.8 ps at TT at the early-clocked reset register); ir (VDD 1.75% and VSS 1.86%) levels and record failed only on stale pending rows and recorded figures; own checks: chains and flushes pass; flat timing -11.0 ps setup into tributary 3; partitions +52.5 to +72.4 ps at SS; IR sum 2.21%
31,cpr,904633a,sign-off second run,16.0,,-5.9,,,,,,every check but drc and mutants with the stale rows removed and runs/signoff.csv regenerated: SIGNOFF PARTIAL with 25 passed; ir levels record pass; slack clocks electrical open under their rows
31,cpr,e9e8bc4,ECO (stopped),,,,,,,,,first ECO of run 31 from its global route without the early reset clock; stopped in detailed routing to restart the ECO with it (commit 3b54913)
29,cpr,f0266b1,drop trial,,,,,,,,,power and ir only on run 29's routed top with every bump 4 um lower: VDD 2.2005% against 2.193%, so the bumps stay and the drop was traced to the west window memory's missing M7 power strap
31,cpr,e9e8bc4,floorplan probe,,,,,,,,,top floorplan alone in a scratch folder to check the new M7 power strap: present full height with 100 vias to M6 and 72 to M8
31,cpr,006d09d,gap probe,,,,,,,,,run 31's routed top (extracted wires) and repaired database (placement parasitics) read for each copy's clk pin plus view midpoint against the top registers' mean: routed within 0.6 to 8.6 ps of the flat check; before routing 24.9 to 39.9 ps (SS) and 12.3 to 22.5 ps (FF) later
31,cpr,006d09d,global route probes,,,,2,,,,,CUGR on run 31's repaired database: as run 31; with a region adjustment of 1.0 on M3 and M5 over the side columns (guides unchanged); with 12 cfg_taps repeaters moved 3.24 um west (each link 120 um straight over on M7 instead of 310 um round the partition)
31,cpr,6109d91,Vt swap ECO probe,,,,,,,,,the new Vt swap ECO on run 31's routed database in a scratch folder: copy balance set 6 of 19 chain buffers to RVT and left the copies' gaps within 11.6 ps; setup then read -50.1 ps on the reset link to tributary 3
32,cpr,6109d91,Vt swap ECO,-34.2,,,,0,,19840,,from run 31's global route: reset register on its own leaf off the root net; ECO balance chose 9 RVT chain buffers but its later repairs swapped them back and put rebuffer3202 into the register tree; detailed route 0 violations; Vt swap ECO balance 5 of 19 RVT (worst gap 14.9 ps); 0 slew pins; in-session setup -34.2 ps against a stale reference register
32,cpr,6109d91,sign-off without drc and mutants,-30.7,,-6.9,,,,,,signoff --only every check but drc and mutants (-j 5; 23 min): SIGNOFF FAIL with 24 passed; clocks and electrical pass and fail only on their stale pending rows; slack open (setup -30.7 ps on the reset link to tributary 3 behind 88 ps of hold buffers on the register's output; hold -6.9 ps at FF on u_tributary0/freq_i[1] to product_i[0][1]); own check: clock arrival passes (+0.3 to +14.0 ps at SS; -11.0 to -3.7 ps at FF)
33,cpr,d0dc4e4,ECO (stopped),,,,,,,,,first ECO of run 33 with the clock nets kept from repair but not their drivers; stopped in its second repair to keep the drivers too (commit fa48cbe)
33,cpr,fa48cbe,Vt swap ECO,14.7,,-4.7,,0,,19645,,from run 31's global route with clock nets and their drivers kept from repair and the reset links kept from hold repair: ECO balance 8 of 19 RVT kept; detailed route 0 violations; Vt swap ECO balance 4 of 19 RVT (worst gap 15.7 ps); routed session: reset link +54.3 ps; in_valid to tributary 3 +14.7 ps; 20 slew pins on window memory 1 read_data nets; sign-off and own checks started and not read
33,cpr,fa48cbe,sign-off,30.4,,-88.4,,0,2779.0,19645,89.4,"full sign-off (-j 8, 65 min): SIGNOFF FAIL with 26 passed; clocks passes and fails only on its stale pending row; slack open on hold (-88.4 ps at SS on the reset register's QN into u_window_memory0.macro_read_address[6]/SI, left by a failed isolation; -4.7 ps at FF on u_tributary0/freq_q[15] to product_q[0][15]); electrical open (20 slew pins on read-data nets, worst 267.1 ps); own checks: scan, physical, reset simulation and clock arrival pass; flat timing fails on the same hold path"
34,cpr,7f5e799,Vt swap ECO,,,,,0,,19675,,"from run 31's global route with exact pin names, a 30 ps hold margin on partition-launched paths (42 buffers) and 346 scan registers sized up by output slew; detailed route 0 violations; Vt swap ECO balance 2 of 19 RVT (gaps +0.8 to +17.7 ps at SS, -18.7 to -11.5 ps at FF); 0 slew pins"
34,cpr,7f5e799,sign-off (stopped in drc),18.6,,0.9,,,,,,"signoff -j 8 stopped during drc, no report: slack and electrical pass on every item and fail only on stale pending rows; clocks open (63.8 ps of clock slew at TT at 7 pins of clkbuf_leaf_35_clk_regs against 60); own checks: scan and physical pass, clock arrival fails (tributary 3 symbol ports -20.7 ps at FF against 20)"
35,cpr,4fae83b,Vt swap ECO,,,,,,,,,"run 34's routed ECO database through the Vt swap ECO with the per-copy clock trim: worst copy gaps 15.1, 13.0, 14.0 and 13.7 ps (were 18.1, 17.7, 14.6, 18.7); built to views, not signed off"
36,cpr,4c9b617,Vt swap ECO,,,,,0,2783.3,19675,,"run 34's routed ECO database through the Vt swap ECO with the copy trim (worst gaps 15.1, 13.0, 14.0, 13.7 ps) and the clock leaf step (2 leaves to SLVT); 0 slew pins"
36,cpr,4c9b617,sign-off,33.9,,0.9,,0,2783.3,,,"full sign-off (-j 8, 96 min beside other runs): SIGNOFF FAIL with 27 passed; slack, electrical and clocks pass on every item and fail only on their stale pending rows; own checks: scan, physical, reset simulation, flush of 36 chains and clock arrival pass; flat timing fails on hold at FF (-4.4 ps on freq_q[17] to product_q[0][17], -5.5 ps in shift on in_valid to u_ramp.accepted)"
37,cpr,9a14c9e,Vt swap ECO,,,,,0,,,,"from run 31's global route with scan registers sized before the second repair and a 45 ps hold margin on partition-launched paths (90 buffers); detailed route 0 violations; Vt swap ECO trim worst gaps 14.1, 11.4, 14.5, 13.8 ps; built to views, sign-off not run; own checks: clock arrival passes, flat timing fails only on hold at FF on in_valid to u_ramp.accepted (-2.5 ps in func, -4.6 ps in shift)"
36,cpr,41cfdfc,sign-off,33.9,,0.9,,0,2783.3,19675,89.4,"full sign-off again on the same build with the stale pending rows removed and the figures recorded (-j 8, 76 min): SIGNOFF PASS with 30 passed"
33,cpr,fa48cbe,probes,,,,,,,,,"scratch sessions on run 33's databases: scan registers' output slew at SS (read-data nets 102 to 112 ps before routing, 120 to 135 ps after, four at 203 to 259 ps); get_pins on a one-element list of an escaped name matches nothing, sta::find_pin finds it"
35,cpr,4fae83b,probe,,,,,,,,,"scratch session on run 35's routed top: clock leaves by worst clock pin slew at SS (clkbuf_leaf_35_clk_regs 85.0 ps, clkbuf_leaf_29_clk_regs 75.1 ps, the rest 66.4 ps and under)"
36,cpr,c3e2b3a,Vt swap ECO rerun,,,,,,,,,"run 36's Vt swap ECO run again in a scratch folder after the step loop was shortened: the same messages and the same master on every one of 28,192 cells"
38,cpr_tributary,e764cf9,Vt swap ECO,10.2,0.0,5.0,0,0,11058.8,79332,55.6,"run 27 built again from synthesis on an empty build folder (make abstract-cpr_tributary, 12 threads, 1 h 55 min; detailed route 0 violations in 62 min, 29.1 GB): the same wire length (260,536 um), the same 111 Vt swaps and the same figures as run 27; record run38_rebuild.rst"
38,cpr_tributary,0216bc4,sign-off,10.2,0.0,5.0,,0,11058.8,79332,55.6,"make signoff-run-cpr_tributary (-j 6, 22 min beside the top's flow): SIGNOFF PASS with 29 passed, record within 2% of run 27's figures; own checks (chains, flush and cut-chain flush, physical, clock arrival, reset simulation) pass"
39,cpr,0216bc4,Vt swap ECO,51.4,,-4.0,229,0,2831.2,,,"top from synthesis on run 38's partition (make views-cpr, 8 threads, about 1 h): reset control and TAP mends, views from the shift SDC, hold margin 15 ps, input-launched paths to 30 ps (86 buffers), partition-launched to 45 ps (170); detailed route 0 violations; copy trim worst gaps 18.0 to 19.6 ps; record run38_rebuild.rst"
39,cpr,0216bc4,sign-off (stopped),51.4,,-4.0,,,2831.2,,,"full sign-off stopped before drc, mutants and record so that finish could run again: slack fails (hold -4.0 ps at FF on window_full to delayed_q[1][6]/SI), electrical fails (hold3343/A 200.4 ps), clocks fails (62.4 ps at TT at u_bist_controller.settle_count[1]/CLK); lvs, ir, gatesim, equiv, crossings pass; own checks: flat hold -4.0 ps on the same path, clock arrival fails (+20.0 to +23.1 ps at SS, -16.3 to -20.1 ps at FF)"
39,cpr,9b740c3,last ECO,,,1.1,,,,,,"cpr_last_eco.tcl on run 39's Vt ECO database: delayed_memory[0] LVT to SLVT for the slew pin, clkbuf_leaf_81_clk_regs LVT to SLVT for the hold miss (-4.0 to +1.1 ps at FF); sign-off of slack, electrical and clocks: slack and electrical pass, clocks fails on the same 62.4 ps at TT; flat timing passes in every mode (setup +10.2 ps, hold +0.2 ps at FF); clock arrival fails as before"
40,cpr,3ec95a4,last ECO,,,,,0,,,,"trial from run 39's global route with clock leaves sized to 65 ps at SS and stepped over 68 ps: clkbuf_leaf_29_clk_regs a BUFx24 (57.6 ps before routing, 71.3 ps after as SLVT); sign-off of slack, electrical and clocks: clock slew 63.4 ps at TT at the same pin and two data pins at 201.4 ps, so worse than run 39; settings reverted in 9421d4a"
39,cpr,9b740c3,sign-off,51.4,,0.2,,0,2831.2,20183,,"make signoff-run-cpr (-j 8, about 40 min, drc 34 min) after the last ECO: SIGNOFF FAIL with 29 passed, only clocks (62.4 ps at TT at u_bist_controller.settle_count[1]/CLK); record passes on figures put in runs/signoff.csv by a run beside it; drop 1.86%; own checks pass but clock arrival; IR sum 2.21%"
39p,cpr,b1dde57,early constraint check,,,,,,,,,"synthesis of the top and signoff --early on it with tdo launched by the falling edge of tck and a 5 ns tdo output budget: sdc fails on output_delay tdo in all four modes (max at least 10 ns, the locked 50%), so tdo went back to the rising edge (2efb808); the same check on 2efb808 passes 39 of 39"
39e,cpr,379810f,ECO (probe),,,,,,,,,"top on an early abstract of run 38's clock-tree database, 3 threads, stopped in the ECO's detailed route: the input-launch hold repair ran (240 buffers at 30 ps on the early views), so the new ECO step was judged before the real run; no figure kept"
39c,cpr,b3f2735,probe,,,,,,,,,"sessions of run 39's tree-step, ECO, routed ECO and Vt swap ECO databases with the register chain as it stood and at one Vt throughout: routing made the copies 55 to 66 ps (SS) and 36 to 47 ps (FF) earlier than the tree step read the same LVT chain; with the whole chain SLVT the routed copies still read 20 to 28 ps early at FF; the window memory's clock pins (25 fF each) stood 5 um from clkbuf_leaf_29_clk_regs, not 47 um; the new copy balance, tried on the ECO's and the Vt swap ECO's databases, read as its offsets were fitted; record run41_clock_mends.rst"
41a,cpr,b3c4cb9-,clock tree (failed),,,,,,,,,"first make views-cpr on the working tree before commit b3c4cb9: the tree step stopped with EST-0104 (inconsistent parasitics state) at insert_buffer on the window memories' clock pins, which had just been connected to the parent net by odb; the hook now estimates parasitics again before the insertion, and run 41 started again from the tree step"
41,cpr,b3c4cb9,Vt swap ECO,,,,,0,,,,"top from placement on run 38's partition (make views-cpr, 8 threads, 42 min from the tree step): window memories on BUFx12 leaves of their own, CTS_COPY_GAP_OFFSET -48.4/-37.3 ps, chain of 17 buffers, two fewer than run 39; detailed route 0 violations, 198,804 um; ECO balance count 1, Vt swap ECO count 5 RVT and copy trim worst gaps 6.5, 5.5, 4.7 and 5.4 ps; 1 slew pin; record run41_clock_mends.rst"
41,cpr,b3c4cb9,last ECO,,,,,,,,,"u_frequency_combiner.delayed_q[0][2] LVT to SLVT for the slew pin (worst hold on its output 52.8 to 44.2 ps); no hold endpoint under zero"
41,cpr,b3c4cb9,sign-off (stopped),,,,,,,,,"make signoff-run-cpr (-j 8) stopped during drc: clocks passed on its 38 items and failed only on the pending row of run 39's clock slew, which the check had read before the row was removed; every other finished check passed; the figures run beside it (-j 3) read setup +37.8 ps at SS and hold +3.1 ps at FF"
41,cpr,b3c4cb9,sign-off,37.8,,3.1,,0,2851.3,20468,,"make signoff-run-cpr (-j 10, 38 min, drc 33 min) after the stale pending rows were removed: SIGNOFF PASS with 30 passed; clocks 38 of 38; drop 1.86% (11.7 mV); 229.2 mW; gatesim 24/24, coverage 99.5% and 94.7%, mutants 28 of 30 and 16 of 20; record passes on figures put in runs/signoff.csv by the figures run; own checks: clock arrival -8.9 to -3.3 ps at SS and +2.6 to +5.0 ps at FF, flat timing setup +10.2 ps and hold +3.1 ps, SLVT 21.7%, hold buffers 4.33%, IR sum 2.21%, chains, view arcs and reset simulation pass"
