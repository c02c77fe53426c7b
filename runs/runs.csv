run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
dbf_partition_synthesis,dbf_partition,synthesis TAPS 4 (array multipliers),-241,-41761,-15,,,4712,37467,dbf_partition_synthesis.rst
dbf_partition_synthesis,dbf_partition,synthesis TAPS 4 (Booth),-137,-13526,-15,,,4359,36184,dbf_partition_synthesis.rst
dbf_partition_synthesis,dbf_partition,synthesis TAPS 3 (Booth),-539,-52975,-15,,,4039,33719,dbf_partition_synthesis.rst
dbf_partition_synthesis,dbf_partition,synthesis TAPS 5 (Booth),-91,-6835,-15,,,4658,38933,dbf_partition_synthesis.rst
top_synth_01,washita_dbf,synthesis (ideal clocks and no wires),-4,-4,,,,4600,35963,top_place_04.rst
top_place_01,washita_dbf,detailed placement failed (DPL-0017),,,,,,,,top_place_01.rst
dbf_partition_placement_taps4,dbf_partition,floorplan,-54,-1245,,,,4590,36410,dbf_partition_placement.rst
dbf_partition_placement_taps4,dbf_partition,global placement,-125,-11812,12,0,,5113,42747,dbf_partition_placement.rst
dbf_partition_placement_taps4,dbf_partition,placement after setup repair,-69,-4213,12,0,,5172,43249,dbf_partition_placement.rst
dbf_partition_placement_taps3,dbf_partition,floorplan,-76,-1634,,,,4277,33945,dbf_partition_placement.rst
dbf_partition_placement_taps3,dbf_partition,global placement,-165,-16041,13,0,,4723,39401,dbf_partition_placement.rst
dbf_partition_placement_taps3,dbf_partition,placement after setup repair,-96,-7361,13,0,,4764,39779,dbf_partition_placement.rst
top_place_02,washita_dbf,global placement did not converge (west-margin region),,,,,,,,top_place_02.rst
top_place_03,washita_dbf,global placement did not converge (routability mode),,,,,,,,top_place_03.rst
top_place_04,washita_dbf,detailed placement (SS; ideal clocks),-10,-26,12,0,,4813,33890,top_place_04.rst
dbf_partition_pipeline,dbf_partition,synthesis (two-stage multipliers),-539,-43083,-15,,,5076,40904,dbf_partition_pipeline.rst
dbf_partition_pipeline,dbf_partition,global placement,20,0,12,0,,5303,39756,dbf_partition_pipeline.rst
dbf_partition_pipeline,dbf_partition,detailed placement,19,0,12,0,,5303,39756,dbf_partition_pipeline.rst
dbf_partition_pipeline,dbf_partition,placement after setup repair,16,0,12,0,,5337,40091,dbf_partition_pipeline.rst
top_place_05,washita_dbf,synthesis three Vt flavours (28.6% SLVT; ideal clocks and no wires),158,0,-15,,,,37125,top_place_05.rst
top_place_05,washita_dbf,synthesis without SLVT (ideal clocks and no wires),97,0,-15,,,,37130,top_place_05.rst
top_place_05,washita_dbf,detailed placement (SS; ideal clocks),-6,-25,12,,,5184,37177,top_place_05.rst
top_place_05,washita_dbf,placement after setup repair (SS; ideal clocks; 3 SLVT),1,0,12,0,,5200,37335,top_place_05.rst
top_cts_01,washita_dbf,clock tree with the partition view as written (top registers at 5085 ps; stopped),,,,,,,,top_cts_01.rst
top_cts_01,washita_dbf,clock tree before repair (SS; placement parasitics),-117,-3998,-121,,,,38282,top_cts_01.rst
top_cts_01,washita_dbf,clock tree after repair (SS and FF; placement parasitics),0,0,9,,,5501,39626,top_cts_01.rst
top_cts_01,washita_dbf,global route after repair (SS and FF),0,0,10,0,,5522,39869,top_cts_01.rst
dbf_partition_route,dbf_partition,clock tree and repair (SS setup; FF hold),-1,-1,10,,,5516,41366,dbf_partition_route.rst
dbf_partition_route,dbf_partition,global route and repair (SS setup; FF hold),-1,-1,11,0,,5522,41436,dbf_partition_route.rst
top_cts_01,washita_dbf,detailed route stopped at 70% of its first pass (8297 violations open),,,,,,,,top_cts_01.rst
dbf_partition_route,dbf_partition,detailed route pass 3 of the 140.280 x 116.904 um outline (stopped),,,,,1164,5522,41436,dbf_partition_route.rst
dbf_partition_outline,dbf_partition,global route on 132.936 x 110.760 um (SS setup; FF hold),7,0,10,0,,5511,41286,dbf_partition_route.rst
dbf_partition_route_02,dbf_partition,placement after repair with scan stitched (flow SDC),-14,-411,,,,,,dbf_partition_route_02.rst
dbf_partition_route_02,dbf_partition,clock tree and repair (flow SDC),0,0,10,,,,,dbf_partition_route_02.rst
dbf_partition_route_02,dbf_partition,global route and repair (flow SDC),0,0,10,0,,,,dbf_partition_route_02.rst
dbf_partition_route_02,dbf_partition,detailed route,,,,,0,,,dbf_partition_route_02.rst
dbf_partition_route_02,dbf_partition,sign-off (SIGNOFF FAIL; structure electrical clocks ir record),8.5,0,5.8,,0,5569,,dbf_partition_route_02.rst
top_route_01,washita_dbf,placement after repair with scan stitched (flow SDC),1,0,,,,,,top_route_01.rst
top_route_01,washita_dbf,clock tree after repair (flow SDC),-1,0,9,,,,,top_route_01.rst
top_route_01,washita_dbf,global route after repair (flow SDC),0,0,10,0,,,,top_route_01.rst
top_route_01,washita_dbf,detailed route killed out of memory in pass 4 (1735 violations open),,,,,1735,,,top_route_01.rst
dbf_partition_route_03,dbf_partition,clock tree and repair (flow SDC; 17 port registers moved),-5,0,10,,,,,dbf_partition_route_03.rst
dbf_partition_route_03,dbf_partition,global route and repair (flow SDC),-7,-671,10,0,,,,dbf_partition_route_03.rst
dbf_partition_route_03,dbf_partition,detailed route,,,,,0,,,dbf_partition_route_03.rst
dbf_partition_route_03,dbf_partition,sign-off (SIGNOFF FAIL; ir slack clocks),-2.2,-5.3,-7.6,,0,5557,41760,dbf_partition_route_03.rst
dbf_partition_route_04,dbf_partition,clock tree and repair (flow SDC; 18 port registers on leaf buffers),1,0,10,,,,,dbf_partition_route_04.rst
dbf_partition_route_04,dbf_partition,global route and repair (flow SDC),-2,-642,10,0,,,,dbf_partition_route_04.rst
dbf_partition_route_04,dbf_partition,detailed route,,,,,0,,41636,dbf_partition_route_04.rst
dbf_partition_route_04,dbf_partition,sign-off of slack ir clocks electrical structure (IR 0.67%; hold met),-2.4,-5.3,,,,,41636,dbf_partition_route_04.rst
dbf_partition_route_05,dbf_partition,global route and repair (flow SDC; M6 every 2.7 um),-30,,10,0,,,,dbf_partition_route_05.rst
dbf_partition_route_05,dbf_partition,detailed route,,,,,0,,41668,dbf_partition_route_05.rst
dbf_partition_route_05,dbf_partition,sign-off of ir and slack before the ECO round (IR 0.38%),-11.6,-19.5,5.0,,,,,dbf_partition_route_05.rst
dbf_partition_route_05,dbf_partition,ECO round 2 (end latches moved; sign-off FAIL on clocks),12.7,0,7.9,,0,5550,,dbf_partition_route_05.rst
dbf_partition_route_05,dbf_partition,ECO round 3 (sizing and hold; routed own extraction),1.6,0,6.8,,0,,,dbf_partition_route_05.rst
top_route_02,washita_dbf,detailed route and GDS,,,,,0,,42091,top_route_02.rst
top_route_02,washita_dbf,sign-off and flat timing of the base variant (FAIL; skew 204.3 ps),-236.7,,-74.0,,,,42091,top_route_02.rst
dbf_partition_route_05,dbf_partition,clean rebuild and whole sign-off (SIGNOFF PASS),1.8,0,10.0,,0,5550,41668,dbf_partition_route_05.rst
top_route_03,washita_dbf,clock tree and global route on the routed partition views (no overflow; scan_out -70.7 ps),-70.7,-2993.6,10.0,0,,,42931,top_route_03.rst
top_route_03,washita_dbf,detailed route (1 violation left) and flat timing of the base variant (skew 139.4 ps),-217.1,,-12.1,,1,,,top_route_03.rst
top_route_04,washita_dbf,clock tree and global route on routed partition views with retimed scan outputs (no overflow),0.04,0,10.0,0,,,41231,top_route_04.rst
top_route_04,washita_dbf,detailed route (0 violations),,,,,0,,,top_route_04.rst
top_route_04,washita_dbf,sign-off and flat timing of the base variant (FAIL; skew 120.1 ps at SS),5.6,0,-11.3,,2956,5815,41231,top_route_04.rst
top_route_04,washita_dbf,ECO round and whole sign-off (SIGNOFF OPEN; every failure pending),1.5,0,-10.2,,0,5823,,top_route_04.rst
top_eco_05,washita_dbf,ECO round in two sessions on top_route_04 (DRT-1231 retried from the pre-route database; sign-off slack clocks electrical),5.5,0,-11.2,,,,,top_eco_05.rst
top_eco_05,washita_dbf,test-mode round with a slew step on top of it (taken out; new hold miss from the slew buffering),5.3,0,-27.6,,,,,top_eco_05.rst
signoff_01,dbf_partition,make signoff from a clean checkout of 0ca722c (SIGNOFF PASS),1.8,0,10.0,0,0,,41685,signoff_01.rst
signoff_01,washita_dbf,make signoff from a clean checkout of 0ca722c (SIGNOFF OPEN; every failure pending),5.5,0,-11.2,0,2956,,41337,signoff_01.rst
top_place_06,washita_dbf,placement to global route with pin buffers and the beam registers' leaf (variant s7); detailed route stopped unconverged at 240 violations,0.02,0,,0,240,,,top_place_06.rst
top_eco_06,washita_dbf,test-mode ECO round on eco6 with the functional recheck (variant eco6_t3),5.3,0,1.0,,0,,,top_eco_06.rst
top_place_07,washita_dbf,placement to global route with pin buffers on a spacing-only rule (variant s8); detailed route stopped in its first pass to spare memory for the release run,0.024,0,,0,,,,top_place_07.rst
top_place_07,washita_dbf,s8 with the register tree's delay chains trimmed to one SS arrival (variant s8d); not routed,0.042,0,,0,,,,top_place_07.rst
dbf_partition_cts_01,dbf_partition,tree stage of signoff_02's placement (base),4.3,,5.3,,,,,dbf_partition_cts_01.rst
dbf_partition_cts_01,dbf_partition,tree stage with CTS_TAP_BUFFERS=1 (memory and end latch clock buffers),0.0,,9.9,,,,,dbf_partition_cts_01.rst
dbf_partition_cts_01,dbf_partition,global route with CTS_TAP_BUFFERS=1,-1.3,-1.5,10.1,0,,,,dbf_partition_cts_01.rst
dbf_partition_cts_01,dbf_partition,full partition run with CTS_TAP_BUFFERS=1 (commit e9750b5); sign-off fails ir only (0.503% at a memory clock buffer),9.7,0,10.1,0,0,5498,,dbf_partition_cts_01.rst
signoff_02,dbf_partition,make signoff of b9e0b0e from a clean checkout; SIGNOFF PASS,1.8,0,10.0,0,0,5550,41685,signoff_02.rst
signoff_02,washita_dbf,make signoff of b9e0b0e from a clean checkout; SIGNOFF OPEN (electrical and drc tool row open),6.1,0,9.7,0,2956,5830,41414,signoff_02.rst
dbf_partition_cts_02,dbf_partition,full partition run with CTS_TAP_BUFFERS=1 and memory clock buffers 5 um into the rows; SIGNOFF PASS,9.0,0,9.0,0,0,5503,41176,dbf_partition_cts_02.rst
top_cts_02,washita_dbf,global route with TOP_PIN_BUFFERS=1 and CTS_GROUP_TAPS=1 on the views of dbf_partition_cts_02 (top registers 431.7 to 512.3 ps at SS),0.002,,-15.7,0,,,,top_cts_02.rst
dbf_partition_scan_01,dbf_partition,full partition run with SCAN_REORDER=1 from the placement repair (3 threads); scan wiring 2.80%; sign-off fails record alone (wire 2.3% under signoff_02),8.4,0,10.0,0,0,5497,,dbf_partition_scan_01.rst
signoff_03,dbf_partition,make signoff of ce4a5d5 from a clean checkout; SIGNOFF PASS,9.2,0,10.1,0,0,5497,40952,signoff_03.rst
signoff_03,washita_dbf,make signoff of ce4a5d5 from a clean checkout; SIGNOFF FAIL (clock slew at TT and record; electrical and drc tool row open),1.1,0,6.3,0,2506,5919,42573,signoff_03.rst
top_eco_07,washita_dbf,functional ECO round on signoff_03's top with ECO_CLOCK_DETOUR and ECO_PARTITION_BALANCE; routed round 1: clock slew 38.5 ps at TT; flat skew 94.7 SS 64.8 FF; port skew 53.5 ps fails,1.1,0,2.9,,0,,,top_eco_07.rst
signoff_04,dbf_partition,make signoff of 16883a5 from a clean checkout (partition stages; its checks run after the stop); SIGNOFF PASS; scan wiring 2.80%,8.4,0,10.0,0,0,5497,40951,signoff_04.rst
signoff_04,washita_dbf,make signoff of 16883a5 with TOP_PIN_BUFFERS=1; stopped in detailed route at 15 violations after pass 7,,,,0,15,,,signoff_04.rst
top_eco_07,washita_dbf,routed round 2 with dummy loads beside the pins: clocks pass; flat skew 96.1 SS 111.1 FF; func FF hold -5.7 ps (sign-off),1.0,0,-5.7,,0,,,top_eco_07.rst
dbf_partition_bank,dbf_partition,synthesis with two analysis windows and two FFTs (TAPS 3; ideal clocks and no wires),-137,-7660,-15,,,7820,63799,dbf_partition_bank.rst
dbf_partition_bank,dbf_partition,placement repair on a trial outline of 155.928 x 130.2 um (registers -0.3 ps),-13.8,-72,12.2,,,8251,62994,dbf_partition_bank.rst
bank_layout_01,dbf_partition,global route on 155.928 x 130.2 um (registers +26.8 ps; scan_out -5.0 ps),-5.0,-22.8,40.4,0,,8479,64376,bank_layout_01.rst
bank_layout_01,washita_dbf,global route on 418.392 x 278.910 um (synthesis filter output -5.1 ps),-5.1,-9.0,10.0,0,,,51484,bank_layout_01.rst
signoff_05,dbf_partition,ECO round routed; sign-off FAIL (scan_out -17.2 ps; VSS drop 0.515% at 83.1 mW; record; goals open),-17.2,,10.0,0,0,8483,63983,signoff_05.rst
signoff_05,washita_dbf,global route: repair_timing crashed (signal 11) three times; with SKIP_INCREMENTAL_REPAIR no overflow,-25.2,,,0,,,,signoff_05.rst
signoff_06,dbf_partition,ECO round routed; sign-off FAIL (scan_out -3.5 ps; latch clock slew 67.3 ps at TT; record; goals open); IR 0.30% at 83.1 mW,-3.5,-11.7,9.8,0,0,8478,63983,signoff_06.rst
signoff_06,washita_dbf,first ECO round routed; signoff --only by hand: setup -83.2 ps (ECO long-wire buffer); VDD drop 2.46% at 385.3 mW; 54 slew pins,-83.2,-153.2,2.9,0,0,,45552,signoff_06.rst
signoff_06,washita_dbf,test-mode round routed clean; its functional check stopped make signoff (setup -82.2 ps),-82.2,,4.3,0,0,,45552,signoff_06.rst
top_ir_01,washita_dbf,grid above M6 on signoff_06's routed ECO top: M7 pair on partition pin centre lines; M8 2.0 um at 1.0 um spacing; 7 M9 straps a column; signoff --only ir VDD 1.33% VSS 1.07% (was 2.46% and 1.82%),,,,,,,,top_ir_01.rst
dbf_partition_cts_03,dbf_partition,signoff_06 placement with the latch aim of 1f07487 routed and ECO'd (10e6115); sign-off 26 passed; slack and clocks fail only on stale pending rows (scan_out +24.4 ps; clock slew 18.3 ps),6.2,0,10.0,0,0,8475,63983,dbf_partition_cts_03.rst
top_eco_08,washita_dbf,ECO round of 10e6115/46d7742 on signoff_06's top (estimates under the SPEF; wire limit 120 um; pin-net chains; trunk sink) routed; signoff --only: setup -25.2 ps; 2 slew pins; clock slew 36.7 ps; port skew 68.4 ps at FF,-25.2,-138.1,-8.0,,0,,45552,top_eco_08.rst
signoff_07,dbf_partition,make signoff of ab52970: partition SIGNOFF OPEN (27 passed; record open); --record renewed; then SIGNOFF PASS (28 passed); scan-partition 2.72%; partition checks pass,6.2,0,10.0,0,0,8475,63983,signoff_07.rst
signoff_07,washita_dbf,make signoff of ab52970 resumed by stage; top ECO of 67d1ac0 routed; test-mode round stopped (route at 160 violations); checks on the functional round: SIGNOFF FAIL (rtl new; levels read the partition record run); third run SIGNOFF OPEN (24 passed); port skew 41.1 ps; IR 1.33%/1.07%; flat skew 126.0 ps; scan wiring 6.70%,-4.6,-12.8,-36.7,0,2664,6960,45544,signoff_07.rst
signoff_07,washita_dbf,"make signoff of ab52970 resumed by stage; swap stage and test-mode round of 036b554 on the functional round: 2 VT swaps, 61 hold buffers, route clean in 85 min; checks on the test-mode round: SIGNOFF FAIL on slack alone (row left nothing to cover), then SIGNOFF OPEN (25 passed; rtl drc electrical record open); port skew 41.0 ps; IR 1.33%/1.07%; flat setup +6.2 / hold +2.5, flat skew 125.8 ps; scan wiring 6.70%",9.8,0,10.0,0,2664,6964,45544,signoff_07.rst
signoff_08,washita_dbf,"top stages of make signoff at 1975434 (renamed synthesis) with signoff_07's partition: no GRT overflow; detailed route 0 violations in 2 h 9 min; signoff --only rtl on 5_route passes (nothing under the rtl row); functional round at global route +33.6 ps; closing stages and checks not yet run",-29.4,-563.3,-20.5,0,,,45310,signoff_08.rst
signoff_09,dbf_partition,make signoff stages of ea1564a from a clean checkout at 12 threads; ECO round routed; partition checks: SIGNOFF PASS (28 passed); scan targets memory vias four-state pass,6.2,0,10.0,0,0,8475,63983,signoff_09.rst
signoff_09,washita_dbf,top stages at 213715c (tree step moves port registers to the mean): no GRT overflow; detailed route 0 violations in 1 h 37 min; signoff --only clocks on 5_route passes 38 of 38: port skew 35.0 ps SS / 25.6 ps FF (was 47.6 ps FF at ea1564a); closing rounds and checks not yet run,,,,0,,,,signoff_09.rst
signoff_09,washita_dbf,functional ECO round of 213715c on signoff_09's top: routed clean on the first try in 80 min; signoff --only clocks on its final database passes 38 of 38: port skew 36.1 ps SS / 27.8 ps FF; clock slew 31.5 ps TT; swap stage 0 swaps; test-mode round and checks not yet run,10.5,0,-0.6,,0,,,signoff_09.rst
signoff_09,washita_dbf,"test-mode ECO round of 213715c: 84 hold buffers, routed clean first try in 104 min; own check stopped on hold -0.6 ps read with one-corner SPEF, check/report/GDS again at c75faba: +10.5 / +7.4 ps; top checks at 6c779ec: SIGNOFF OPEN (27 passed; drc record open); port skew 35.9 ps SS / 27.7 ps FF; hold +9.2 ps FF; IR 1.33%/1.07%; flat setup +6.2 / hold +3.0, flat skew 137.7 ps SS; scan wiring 6.59%; drc 2,708 M4.W.3 all traced",10.5,0,9.2,0,2708,6983,45310,signoff_09.rst
signoff_09,washita_dbf,"record renewed by signoff run --record on the test-mode round (8704be2); make signoff-top at 01432db: SIGNOFF OPEN (28 passed; drc open on its tool: row alone)",10.5,0,9.2,0,2708,6983,45310,signoff_09.rst
