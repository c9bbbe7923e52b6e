run,date_utc,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
bodrum-cts-1,2026-12-21T23:53,f93130b+,bodrum,cts,-1.454,-110.389,0.037,,,,sector abstract before its tree (4.08 ns clock path): register tree delayed to 9.4 ns; check_setup names rst_core_n
bodrum-grt-1,2026-12-21T23:58,f93130b+,bodrum,global_route,,,,not converged,,,same tree; stopped after 117 extra iterations that dropped clock non-default rules one net at a time
bodrum-grt-2,2026-12-22T00:16,f93130b+,bodrum,global_route,,,,1084,,,trial with sector 100 um from the SRAMs and topology strip; abstract tree added 1613 hold buffers
bodrum-grt-3,2026-12-22T00:27,f93130b+,bodrum,global_route,-0.614,-2.543,0.003,0,,,sector budget view in place of the abstract; trial after the tree
bodrum-route-1,2026-12-22T00:31,ba7cf82,bodrum,route,-1.465,-5.672,0.037,0,0,,budget view; 1625 diodes at global route and 404 antenna nets after detailed route (325 on sector inputs driven by sector outputs); stopped in the second antenna pass
bodrum-grt-4,2026-12-22T00:50,ba7cf82+,bodrum,global_route,,,,,,,budget view; GRT-0228 edge usage underflow in repair on clock nets with non-default rules
bodrum-grt-5,2026-12-22T00:57,ba7cf82+,bodrum,global_route,-1.200,-7.172,0.060,0,,,budget view; fabric tree by hand and sector outputs with diffusion: 1642 diodes then 28 slew violations up to 2.7 ns
bodrum-grt-6,2026-12-22T01:20,ba7cf82+,bodrum,global_route,,,,70,,,budget view; 470 macro input buffers and 300 um repeaters; overflow in the channel between the SRAM rows; 0 with no reserve on met3 to met5
bodrum-grt-7,2026-12-22T01:27,ba7cf82+,bodrum,global_route,-1.110,,,0,,,budget view; GRT-0228 edge usage underflow when setup repair removed a buffer during incremental routing
bodrum-route-2,2026-12-22T01:33,ba7cf82+,bodrum,route,-1.249,-6.574,0.015,0,3806,,budget view; 0 antenna nets at global route with 512 jumpers and 424 diodes; detailed route stopped at its 5th pass to change views
bodrum-cts-2,2026-12-22T02:10,ba7cf82+,bodrum,cts,-0.199,-0.199,0.056,,,,interim sector views written from the sector's clock tree database: 1.77 ns insertion at ss; 18 delay buffers and 458 hold buffers
bodrum-grt-8,2026-12-22T02:14,ba7cf82+,bodrum,global_route,-3.785,-19.951,-0.105,0,,,interim views; diodes after repair took one net's slew to 8.86 ns
bodrum-grt-9,2026-12-22T02:25,ba7cf82+,bodrum,global_route,-0.212,-0.255,0.019,0,,,interim views; EST-0104 on routed estimates after the first diode round
bodrum-grt-10,2026-12-22T02:33,ba7cf82+,bodrum,global_route,,,,GRT-0232,,,interim views; five rounds of diodes and repair; antenna nets 150 17 5 2 21 then the incremental route stopped on congestion
sector-place-rel,2026-12-22T02:20,3dd0213,sector,place,0.060,0.000,0.154,,,119749,clean clone; make sector-place sector-report; 21042 instances with 2960 taps; utilization 55.0%; hold at ff with ideal clocks
bodrum-place-rel,2026-12-22T02:27,3dd0213,bodrum,place,-0.007,-0.007,-0.183,,,105319,clean clone; make sector-abstract bodrum-place bodrum-report; 10334 top cells; hold with ideal clocks and no repair; sector by its pre-tree abstract
bodrum-route-3,2026-12-22T02:40,ba7cf82+,bodrum,route,-0.198,-0.198,0.027,0,71,,interim views; 323 diodes and 704 jumpers at global route; detailed route stalled at 71 violations after 14 passes (met1 and met2 shorts at the topology strip's west edge and in the map strip); stopped
sector-route-u45,2026-12-22T01:57,e8183bd+,sector,route,,,,0,43969,,trial at 45% utilization (exp/u45); 44806 violations after the first pass and 43969 after the second; stopped
sector-route-u40,2026-12-22T02:23,e8183bd+,sector,route,,,,0,46495,,"trial at 40% utilization (exp/u40); 45995 after the first pass, 46495 in the second; stopped"
sector-route-1,2026-12-22T03:34,e8183bd+,sector,route,,,,0,49760,,"50% utilization, global route of 01:09 with met1 0.25 met2 0.10 reserve; 50740 then 51206 then 49760 violations, 29016 met1 shorts after the first pass; not converging"
bodrum-place-1,2026-12-22T03:30,ba7cf82+,bodrum,place,,,,,,,interim views; one site of padding on every cell: the legalizer crashed in checkPadding (signal 11) with the topology group in place
bodrum-grt-11,2026-12-22T03:40,ba7cf82+,bodrum,global_route,-0.621,-0.839,0.041,3401,,,interim views; padding in global placement and legalization; met1 1693 and met2 1092 of the overflow
sector-place-1,2026-12-21T23:39,ab6de6d,sector,place,0.212,0.000,,,,,RTL 8b0af7c rebuilt from the commit; routability mode at density 0.70
sector-cts-1,2026-12-21T23:44,ab6de6d+,sector,cts,0.183,0.000,0.100,,,,first tree: 1246 sinks through both clock gates; 109 hold buffers; legalization moved a cell 178 um
sector-grt-1,2026-12-21T23:46,ab6de6d+,sector,global_route,,,,not converged,,,reserve 0.60 0.45 0.20 0.15; stopped after 6 min of extra passes; trial: 23672 after 3 passes with the north-west third at 80 to 100% cell density
sector-grt-2,2026-12-21T23:57,ab6de6d+,sector,global_route,,,,3815,,,trial: reserve 0.20 on every layer; 50 passes
sector-grt-3,2026-12-22T00:00,ab6de6d+,sector,global_route,,,,953,,,trial: global placement without routability mode at density 0.65; reserve 0.20; 10 passes; wire 1.31 to 1.13 m
sector-place-2,2026-12-22T00:09,ab6de6d+,sector,place,0.206,0.000,,,,116626,RTL 6492ad4; no routability mode at density 0.65; die 521.18 x 440.80 um
sector-cts-2,2026-12-22T00:10,30c70b8,sector,cts,0.202,0.000,0.101,,,122798,163 hold buffers; hold margin 0.10 ns at ss and ff with wire values 11% apart
sector-grt-4,2026-12-22T00:16,30c70b8+,sector,global_route,0.130,0.000,0.082,0,,,reserve 0.10 on every layer; 791 diodes
sector-route-2,2026-12-22T00:20,30c70b8+,sector,route,,,,0,57858,,first pass 17.5 min at 6 threads; no headway in the second (57747 at 80%); stopped
sector-grt-5,2026-12-22T01:09,30c70b8+,sector,global_route,0.135,0.000,0.076,0,,125575,reserve 0.25 0.10 0 0; 828 diodes and 45 jumpers
sector-route-3,2026-12-22T01:10,30c70b8+,sector,route,,,,0,50740,,first pass 14 min at 6 threads; stopped in the second
sector-route-u40d50,2026-12-22T03:51,cb2764a+,sector,route,,,,0,31098,,trial at 40% utilization and density 0.50: 33695 then 31098 markers
sector-route-4,2026-12-22T03:51,cb2764a,sector,route,,,,0,49760,,bounded at 3 threads: same markers; stopped at the start of pass 3 since the bound counts from pass 0
sector-grt-orfs,2026-12-22T04:57,cb2764a,sector,global_route,,,,1100,,,ORFS's own flow on the same RTL at 50% with met4 on top: GRT-0116 after 30 passes
sector-route-stock,2026-12-22T04:40,cb2764a+,sector,route,0.199,0.000,0.100,0,,,trial with the stock ABC script (12397 cells; 91002 um2): global-route usage 61% (63.7% before); first pass at 60% 22273 markers against 23213; stopped
bodrum-grt-12,2026-12-22T03:55,ba7cf82+,bodrum,global_route,-0.201,-0.201,0.045,402,,,interim views; padding at legalization only; overflow in the map strip
bodrum-route-4,2026-12-22T04:02,9b689f6+,bodrum,route,-0.198,-0.198,0.051,0,0,142761,interim views; topology cells padded; 0 antenna nets at global route (264 diodes and 533 jumpers); detailed route clean after 3 antenna passes (95 then 7 then 1 antenna nets); 6577 s
bodrum-signoff-1,2026-12-22T06:05,9b689f6+,bodrum,signoff,-0.086,-0.143,-0.0002,0,,142761,interim views; --only logic timing layout: antenna 1 net; slew 15 pins to 2.34 ns; hclk pin slew 178 ps at tt; shift hresetn -0.045 ns; power and ir need the sector's run
sector-route-5,2026-12-22T05:23,cb2764a+,sector,route,0.195,0.000,0.082,0,51206,125542,recorded run: two passes at 6 threads (39 min); GDS and views from it; sign-off figures (extracted): 8109 KLayout markers; 356 LVS shorts; 20 antenna nets; 6.67 mW; IR drop 0.0076%
sector-cts-3,2026-12-22T06:47,98bfe75,sector,cts,0.201,0.000,0.100,,,,trial of RTL e8183bd (exp/newrtl): 17284 cells; die 520.72 x 440.80 um; not routed
sector-grt-u42,2026-12-22T07:30,4161450+,sector,global_route,,,,4477,,,trial: 42% utilization; density 0.50; reserve 0.55 0.35 0.05 0 on met1 to met4
sector-grt-u36,2026-12-22T07:30,4161450+,sector,global_route,,,,2084,,,trial: 36% utilization; density 0.44; same reserve
sector-grt-u30,2026-12-22T07:30,4161450+,sector,global_route,,,,4,,,trial: 30% utilization; density 0.38; same reserve; stopped in incremental routing (GRT-0232)
sector-grt-u30r65,2026-12-22T07:50,de35b42+,sector,global_route,,,,95,,,trial: 30% with 0.65 0.35 0 0; overflow
sector-route-6,2026-12-22T07:58,de35b42,sector,route,-0.083,-0.083,0.100,0,0,131920,recorded run: 30% utilization (668.84 x 565.92 um); reserve 0.50 0.30 0 0; 0 markers after 9 passes; 0 antenna nets after 2 rounds; 1752 s at 8 threads
sector-repair-1,2026-12-22T14:20,de35b42+,sector,route_repair,0.342,,0.083,,,,trial repair after routing (slow-corner extraction): 488 nets rerouted; stopped in incremental global routing (GRT-0116); not in the flow
sector-signoff-2,2026-12-22T15:30,673b84f,sector,signoff,-0.083,-0.083,0.100,0,0,131910,"SIGNOFF OPEN: 25 passed; slack (map_thru 15) and electrical (16 slew, 3 capacitance pins) open; 7.21 mW"
bodrum-grt-13,2026-12-22T10:26,de35b42,bodrum,global_route,,,,281,,,top at the 668.84 um sector: die 2763.68 x 1292.68 um; routed sector views; overflow on 5 edges
sector-route-7,2026-12-22T18:55,75f34f2,sector,route,0.133,0.000,0.098,0,0,138310,recorded run: repeaters every 250 um; jumpers before diodes (256 diodes; was 2300); margins 40%; 0 markers after 9 passes; 0 antenna nets after 2 rounds; 2084 s at 8 threads
sector-signoff-3,2026-12-22T19:33,4b4be33,sector,signoff,0.133,0.000,0.098,0,0,138310,SIGNOFF PASS: 27 passed; 7.27 mW; scan shift passes (4 chains; 1246 flops)
bodrum-grt-14,2026-12-22T19:10,4b4be33,bodrum,global_route,-0.249,-0.249,0.034,0,,,routed sector views of 75f34f2; die 2763.68 x 1292.68 um; 0 overflow (17.95% of tracks); placement estimates after diodes
bodrum-route-5,2026-12-22T19:52,4b4be33,bodrum,route,0.368,0.000,-0.181,0,0,,routed sector views of 75f34f2; 0 markers after 14 passes; antenna 96 then 13 then 1 net; 2484 s at 6 threads; hold from the stage's own slow extraction
bodrum-route-repair-1,2026-12-22T21:20,d00108b,bodrum,route_repair,0.364,0.000,0.059,0,0,154713,65 nets changed and 14 refused nets (DRT-1010) rerouted; the router routed the whole top again: 0 markers after 17 passes; 0 antenna nets after one round; 2854 s
bodrum-signoff-2,2026-12-22T21:45,d00108b,bodrum,signoff,-0.165,-0.236,-0.020,0,0,156010,SIGNOFF FAIL: 26 passed; slack (SRAM read -0.165 ns at ss; hold -0.020 ns at tt; shift hresetn -0.071 ns); clocks (port skew 0.509 ns; clock slew 204 ps at tt on 10 pins); electrical (7 slew pins; 1.866 ns); coverage not built (Verilator killed; signal 9); 66.6 mW; IR 0.20%
flat-1,2026-12-22T21:47,d9ee83f,flat,flat_timing,-0.616,-6.745,-0.005,,,,routed and extracted both levels (sign-off netlists and SPEF); func ss: 19 internal setup endpoints and map_in budgets of all four sectors fail; ff: 1 hold endpoint; shift ss passes
scan-1,2026-12-22T21:36,d9ee83f,both,scan_shift,,,,,,,make scan-shift on the sign-off netlists of both routed levels: sector 4 chains and top 20 chains (16 through the sectors); 0 mismatches; 74 s
bodrum-eco-1,2026-12-22T21:40,d00108b+,bodrum,route_repair,0.039,0.000,0.100,,,,trial: second repair on the sign-off parasitics with 0.05 ns setup and 0.10 ns hold margins; 914 nets changed; stopped in incremental global routing (GRT-0232); not in the flow
bodrum-signoff-3,2026-12-22T22:10,cc7de8f,bodrum,signoff,-0.165,-0.236,-0.020,0,0,156010,full run with the pending rows: SIGNOFF FAIL; 26 passed; slack clocks electrical open; coverage not built again (compiler killed for memory; a CI run went side by side); coverage alone passed (630 s)
sector-place-3,2026-12-22T18:05,b164910+,sector,place,0.057,,,,,,trial: a second buffer for the local loads of each feedthrough; the feedthrough nets had no local loads at placement (the 17 loads of the routed miss were antenna diodes); not kept
sector-grt-6,2026-12-22T18:13,b164910,sector,global_route,-0.056,0.000,0.111,0,,,the flow before 75f34f2 rebuilt: 340 antenna nets; 2300 diodes in 5 passes; setup +0.329 ns before antenna repair and -0.056 ns after
sector-grt-7,2026-12-22T18:20,75f34f2,sector,global_route,0.153,0.000,0.112,0,,,repeaters every 250 um; jumpers first; margins 40%: 243 antenna nets; 37 jumpers; 256 diodes; 57.3% of the tracks
bodrum-grt-trial-1,2026-12-22T18:40,75f34f2,bodrum,global_route,-0.293,-0.538,0.050,0,,,trial on interim sector views written from the sector's global-route database: 0 overflow (18.28% of the tracks); not used further
fp50-1,2026-12-22T21:49,86231fa,bodrum,floorplan,,,,,,,floorplan script on a copy of the sector LEF sized 520.72 x 440.80 um: die 2467.44 x 1196.12 um
fp50-grt-1,2026-12-23T00:05,3f40ae9+,sector,global_route,,,,3629,,,outline fixed at freeze (520.72 x 440.80 um) with the freeze netlist; density 0.58; reserve met1 0.50 met2 0.30; usage 84.7%
fp50-grt-2,2026-12-23T00:12,f8ce0ad+,sector,global_route,,,,675,,,"frozen outline; single evaluation (14,282 cells; 43.3%); density 0.50; overflow in the evaluator and compactor band"
fp50-grt-3,2026-12-23T00:19,f8ce0ad+,sector,global_route,,,,391,,,frozen outline; routability mode capped at density 0.60
fp50-grt-4,2026-12-23T00:27,f8ce0ad+,sector,global_route,,,,577,,,frozen outline; routability cap 0.70; longer wires
fp50-route-5,2026-12-23T00:57,f8ce0ad+,sector,route,-0.153,,0.297,0,24515,,frozen outline; cap 0.60; reserve met1 0.40 met2 0.25; clock tree without NDR; 28457 markers after pass 0 and 24515 after pass 1 (met1 shorts 14258); stopped
sector-route-10,2026-12-23T01:18,3f3ebdb,sector,route,,,,0,0,,single evaluation at 30% (624.68 x 527.84 um); 0 markers after the main route and two antenna passes (2350 s at 8 threads); views ss setup +0.226 ns; ff hold +0.003 ns
sector-signoff-4,2026-12-23T02:44,cfbcfef,sector,signoff,0.145,0.000,0.098,0,0,121030,signoff run --record: SIGNOFF OPEN (27 passed; goals die_area_um2 329730 um2 open in pending); 6.56 mW; IR drop 0.007%
sector-route-35,2026-12-23T02:57,3e4636d+,sector,route,0.107,0.000,0.107,0,0,,trial at 35% (579.14 x 489.76 um): 0 markers after 22 passes and two antenna passes (6254 s at 8 threads); layout sign-off checks pass but electrical: 5 slew pins up to 1.578 ns and 1 capacitance pin 108 fF
bodrum-route-6,2026-12-23T04:03,cfbcfef,bodrum,route,,,,0,508,,"new RTL and 30% sector: 0 markers after 27 passes; 98 antenna nets took 220 diodes; the reroute went from 8583 markers to 189 after 16 passes, 508 after 17 and 6 after about 30; still running at the stop"
bodrum-eco-trial-1,2026-12-22T23:55,b20db0f,bodrum,route_repair,-0.117,-0.205,0.034,0,0,,repair after routing as an ECO on a copy of the d00108b route.odb: 3 corners extracted in their own stage; 8 clock nets split; 196 nets rerouted in 612 s; re-extracted hold +0.034/+0.047/+0.037 ns at ss/tt/ff; 2 clock pins over 150 ps; 5 slew pins over 1 ns
bodrum-grt-15,2026-12-23T01:32,f369706,bodrum,global_route,,,,315,,,new RTL and 30% sector: overflow in the channel between the SRAM rows (met1 106 met3 150); wider row channels made global placement fail (GPL-0305 GPL-0301)
bodrum-grt-16,2026-12-23T01:52,cfbcfef,bodrum,global_route,-0.190,-0.190,-0.098,0,,,met1 reserve 0.05: 0 overflow; one setup endpoint (hresetn into the fabric synchronizer)
flat-estimate-1,2026-12-23T03:50,e284acd,flat,flat_timing,-0.439,-1.517,-0.105,,,,new RTL with the top at its global-route estimate: map_in setup budgets and sector 3 reset met; 6 input-port setup endpoints; hold misses at ss tt ff; map_in hold budget of sectors 0 and 3 at ff
bodrum-route-7,2026-12-23T05:27,a7ae581+,bodrum,route,,,,0,1,,hresetn fix placed; 18160 markers at pass 0; 1 met1 short at the SRAM 1 corner from about pass 35; stopped in pass 49 (passes of 10 to 15 min)
bodrum-route-8,2026-12-23T08:13,2a74a26,bodrum,route,,,,0,1,,same global route; router capped at 36 passes (5516 s at 8 threads); same single short
bodrum-markers-1,2026-12-23T10:04,2a74a26,bodrum,route_markers,,,,,0,,3 cells moved and 10 nets rerouted: 1140 markers at the first pass to 0; 95 antenna nets; diodes tried before (266 diodes; reroute began at 10223 markers) and taken out
bodrum-eco-1,2026-12-23T10:30,2a74a26,bodrum,route_repair,0.017,0.000,0.050,,0,,"repair on extracted parasitics: routed setup -0.159 ns hold -0.186 ns at ss; repaired setup +0.017 ns and hold +0.336/+0.103/+0.050 ns at ss/tt/ff; 8 clock nets split; 169 nets rerouted to 0 markers; 98 antenna nets; GDS written (flow figures, not sign-off)"
bodrum-trial-east,2026-12-23T06:40,2bd3adb+,bodrum,global_route,-3.069,,-1.203,0,,,east-side trials in a second build (runs/bodrum_route.rst section 10): gap 100 um (GPL diverged at strip 144 um; -1.479 ns at strip 184 um); framing drop registered; pairing registers held (overflow 8426; then -3.069 ns); none kept
sector-signoff-5,2026-12-23T07:53,0f72c4f,sector,signoff,0.145,0.000,0.098,0,0,329731,signoff run --record with the test-mode port bench: SIGNOFF OPEN; 27 passed; only the die area goal open; control mutants 95%
bodrum-signoff-9,2026-12-23T13:08,6fd3d61,bodrum,signoff,-0.322,,-0.459,0,0,3365603,signoff run --record on the top built at 2a74a26: SIGNOFF FAIL; 23 passed; antenna 98 nets; ir feed points of an earlier die; clock split buffer among its sinks made a subtree 1.5 ns late (port skew 1.326 ns); hresetn unbuffered
bodrum-antenna-1,2026-12-23T13:40,a417a83,bodrum,route_antenna,,,,,0,,diodes after routing with every cell locked: 98 nets then 10 2 1 over the rule; 0 markers; 2290 s
bodrum-signoff-10,2026-12-23T15:16,a417a83,bodrum,signoff,-0.280,,-0.053,0,0,3365603,SIGNOFF FAIL; 24 passed; 13 antenna nets from the second round's reroute; hold -0.046/-0.053 ns at tt/ff; one clock pin at 370 ps; 512.7 fF net; ir passed (0.207%)
bodrum-eco-2,2026-12-23T16:50,4d6c53c,bodrum,route_repair_2,,,,,,,second round with hold margin 0.15 ns: 179 hold buffers and 525 nets; router at 1449 markers after 57 min; stopped
bodrum-eco-3,2026-12-23T17:48,4d6c53c,bodrum,route_repair_2,,,,,0,,second round with hold margin 0.08 ns: 51 hold buffers and 2 load splits; 225 nets to 0 markers in 1967 s; antenna stage after it 31 nets to 0 in 1402 s; GDS written
bodrum-signoff-11,2026-12-23T17:49,4d6c53c,bodrum,signoff,-0.247,,0.074,0,0,3365603,SIGNOFF FAIL on two pending rows under which nothing failed; 25 passed; antenna ir hold clock slew pass; setup -0.247 ns on map_bcid input; 12 slew pins; port skew 0.524 ns
flat-timing-3,2026-12-23T17:55,4d6c53c,both,flat,0.276,0.000,0.063,,,,func and shift at ss tt ff met inside the design; map_in hold budget of sectors 0 and 3 at ff missed (0.027 and 0.061 ns against 0.1); top input port -0.351 ns at ss
sector-release-1,2026-12-23T16:00,4d6c53c,sector,signoff --release,0.145,0.000,0.098,0,0,329731,signoff run --release on the sector built at cfbcfef: SIGNOFF FAIL; 28 passed; only goals (die area) failed
release-clean-1,2026-12-23T14:51,a417a83,both,make signoff,,,,,,,clean checkout: sector built and signed off (OPEN); top routed to 0 markers in 2750 s; stopped in the first repair round after 7137 s by a pkill meant for another run
bodrum-signoff-12,2026-12-23T18:13,5433810,bodrum,signoff,-0.247,,0.074,0,0,3365603,same top with the corrected pending list: SIGNOFF OPEN; 25 passed; open slack clocks electrical levels goals
bodrum-eco-a417a83,2026-12-23T15:16,a417a83,bodrum,route_repair_2,0.035,0.000,0.051,,0,,first round again with the split buffer beside its driver (165 nets; route_eco 694 s); route_ports one buffer at hresetn (65 s); second round at hold margin 0.05 ns: 32 hold buffers and 158 nets to 0 markers in 1642 s (flow figures; the sign-off of this top is bodrum-signoff-10)
bodrum-handoff-1,2026-12-23T18:15,5433810,both,handoff,,,,,,,make handoff on the kept build of 4d6c53c: top views by corner written in 39 s; sector hand-off views present
release-clean-2,2026-12-23T23:25,6f85a05,both,make signoff,-0.268,-0.933,0.082,0,0,3365603,"clean checkout on a new machine, 15624 s: sector SIGNOFF OPEN (same figures as cfbcfef); top SIGNOFF FAIL on a stale port skew row (0.457 ns now passes) and excepted_endpoints 1024 vs 1022; 15 slew pins; make stopped before its own checks"
checks-clean-2,2026-12-23T23:35,6f85a05,both,checks,0.276,0.000,0.055,,,,"run by hand on the clean build: four-state pass; scan shift 24 chains 0 mismatches; flat timing met inside the design, map_in hold budget at ff missed in sectors 0 and 3 (0.035 and 0.082 ns), top input -0.371 ns"
sector-release-2,2026-12-23T20:44,6f85a05,sector,signoff --release,0.145,0.000,0.098,0,0,329731,"clean build: SIGNOFF FAIL, 28 passed, only goals failed; 905 s"
bodrum-signoff-13,2026-12-23T23:57,4a3ca8e,bodrum,signoff,-0.268,-0.933,0.082,0,0,3365603,"clean build of 6f85a05 with the corrected pending list and --record: SIGNOFF OPEN, 26 passed; open slack electrical levels goals; 1790 s"
bodrum-release-1,2026-12-24T00:02,4a3ca8e,bodrum,signoff --release,-0.268,-0.933,0.082,0,0,3365603,"clean build of 6f85a05: SIGNOFF FAIL, 27 passed; failed slack electrical levels goals; 2097 s"
bodrum-cts-branch-1,2026-12-23T20:15,6f85a05+,bodrum,cts,0.058,0.000,0.314,,,,"distance_between_buffers 400 and 250 um: branch nets unchanged (0.864 and 0.806 ns at ss)"
bodrum-cts-branch-2,2026-12-23T20:35,6f85a05+,bodrum,global_route,-0.385,-0.836,0.390,0,,,"repeater halfway on tree nets over 0.6 ns: branch slew 0.788 and 0.923 ns at global routing; not kept"
bodrum-eco-branch-3,2026-12-23T20:55,629795a+,bodrum,route_repair,,,,82,,,"branch nets over 0.9 ns split after routing: incremental global routing overflow 44 to 97 (GRT-0232); not kept"
bodrum-cts-branch-4,2026-12-23T22:34,629795a+,bodrum,route_repair,0.009,0.000,0.055,0,0,,"leaf buffers moved to the nearest branch driver (57): routed branch slew 0.691 ns at most; route 3693 s; stopped in the first antenna stage"
bodrum-handoff-2,2026-12-24T00:55,6f85a05,both,handoff,,,,,,,"make handoff on the clean-checkout build: views of both levels in 46 s"
bodrum-grt-reread-1,2026-12-24T01:59,799599c,bodrum,global_route,-0.163,-0.408,0.054,0,,,"constraints read again on the stage's parasitics: map_bcid seen from the tree on; global routing -0.066 ns before repair, repair -0.214 to -0.146 ns on slice_half; after diodes (placement estimates) -0.163 ns"
bodrum-route-reread-1,2026-12-24T02:57,799599c,bodrum,route,,,,0,1,,"36 passes at 8 threads, 3102 s: one met1 short at the and3_1 _10016_ in the map strip (x 44.32 y 1004.46 um); byte-identical to the clean continuation's route.odb"
bodrum-mend-1,2026-12-24T03:31,799599c,bodrum,route_markers,,,,,795,,"16 cells within 4 um moved and legalized, 60 nets: router 4380 markers in the first pass, 795 after ten (30 min); stopped"
bodrum-mend-2,2026-12-24T04:10,799599c+,bodrum,route_markers,,,,,1,,"eight other ways on copies of route.odb (runs/bodrum_route.rst section 14): marker nets only 1 left (short to VDD); mirrored 1; moved with others locked 1 (back on its own site); cells within 1 um moved 37; swapped 14; moved to a free site 457 and 620; neighbours' nets 90; taken as ac7d91f"
sector-mapin-edge-1,2026-12-24T04:46,11d1be8+,sector,signoff --record,0.172,0.000,0.094,0,0,329731,"map_in earliest time 0.0 ns (was 0.1): 319 hold buffers after the tree (277); SIGNOFF OPEN, 27 passed, only goals; top not rebuilt on it"
bodrum-grt-order-1,2026-12-24T05:25,8ab27c8+,bodrum,global_route,-0.161,-0.403,0.055,0,,,"jumpers after the repair and a full global route between: after the repair -0.144 ns on global-route estimates (was -1.173 with net3661 detoured to x 710 um); net3661 within x 55 to 152 um; not yet routed"
bodrum-mapin-edge-1,2026-12-24T05:53,94c7be8,bodrum,global_route,-0.471,-1.100,,GRT-0232,,,"top built on the sector with map_in from the edge: tree repair left hold -0.105 ns at ff; global route -0.425 ns (TNS -8.290) and hold -0.647 ns before repair; incremental route after the repair stopped on congestion; budget change taken back"
bodrum-route-order-1,2026-12-24T06:10,2861634,bodrum,route_repair,0.006,0.000,0.051,0,0,,"top flow of b40ab54 from synthesis: detailed routing 2434 s to 0 markers; routed -0.331 ns (TNS -0.792) at ss; first repair round +0.006 ns, hold +0.051 ns ff, +0.115 ns tt; later stages and sign-off not run"
bodrum-route-order-2,2026-12-24T06:49,2861634,bodrum,route_eco,,,,,0,,"first round's reroute: 1358 markers in the first pass, 0 after 22, 1855 s; 98 nets over the antenna rule for the antenna stage"
release-clean-3,2026-12-24T02:04,799599c,both,make signoff,-0.868,-1.736,0.051,0,1,,"second clean checkout, stopped: sector SIGNOFF OPEN (same figures); top routed to one met1 short (3716 s); continued from route_markers with the mending of ac7d91f; first repair round -1.822 ns routed, -0.868 ns repaired; stopped in the first reroute; no top sign-off (runs/clean_signoff.rst section 6)"
bodrum-skew-1,2026-12-24T05:08,8ab27c8,bodrum,cts,,,,,,,"trial of clock delay buffers on late map input capture registers on the tree stage's database: script crashed (Signal 11 in get_property on a path end); slice_half[2] clocked after the mean on placement estimates; not taken further"
views-parasitics-1,2026-12-24T07:30,12f6181,sector,views,0.164,,0.095,,,,"sector views written again from the final database of 6f85a05 with the SPEF read back: ss setup 0.226 -> 0.164 ns, ff hold 0.003 -> 0.095 ns; desc_* clock to output up to +1.0 ns at ss (route record section 17)"
release-clean-4,2026-12-24T07:31,12f6181,both,make signoff,0.046,0.000,0.019,0,0,,"third clean checkout, 10264 s: sector SIGNOFF OPEN (28 passed, goals open); top SIGNOFF FAIL in the make on the stale setup row and record; with the pending list of 7156264 and --record SIGNOFF OPEN (27 passed; open electrical, levels, goals); flat timing, scan shift, four-state pass (runs/clean_signoff.rst section 7)"
release-bars-2,2026-12-24T10:59,7156264,both,signoff --release,,,,,,,"release bars on the build of 12f6181: sector FAIL on goals; top FAIL on electrical, levels, goals (runs/clean_signoff.rst section 8)"
bodrum-gr-detour-1,2026-12-24T10:20,12f6181,bodrum,global_route,-1.433,-7.747,,0,,,"replay of the global routing stage: the diode pass sent net1624 1.6 mm beyond its pins; routing the whole top again after it undid the jumpers (249 nets, 42 after jumpers again) and left 20 other detours, -1.433 ns on estimates; not taken (route record section 18)"
bodrum-gr-detour-2,2026-12-24T11:03,12f6181,bodrum,global_route,-0.262,-0.525,,0,,,"replay without the diode pass: 14 nets over 300 um beyond their pins (as routed again), 89 nets over the antenna rule on estimates; not built further"
bodrum-views-fix-1,2026-12-24T07:31,12f6181,bodrum,make bodrum-gds,0.049,0.000,0.080,0,0,,"top from synthesis in a work folder on the sector views of 0ebc5a6 (written from the final database of 6f85a05), beside the clean run: every database byte-identical to the clean run's; a sign-off preview there gave setup +0.046 ns and the same slew pins (route record section 18)"
bodrum-no-diode-pass-1,2026-12-24T14:51,7d7f25f,bodrum,make bodrum-gds + signoff,0.017,0.000,-0.178,0,,,"work folder from the tree stage of 12f6181: global routing without the diode pass (14 detours at most 748 um; net1624 compact), route repair leaving one-sink clock nets as built and copying branch drivers over 0.8 ns; antenna stage 151 nets (3,664 s); sign-off FAIL: 30 slew pins (1.760 ns), hold -0.178 ss / -0.176 tt / -0.125 ff, port skew 0.667 ns, one clock pin 199 ps at tt; taken back in 7e11da0 (route record section 19)"
release-clean-5,2026-12-24T15:10,7d7f25f,both,make signoff,,,,,,,"fourth clean checkout, stopped at the top's antenna stage once the work-folder build of the same flow had signed off worse; the sector signed off as in release-clean-4 (SIGNOFF OPEN, 28 passed, setup +0.145 ns, hold +0.098 ns)"
rebuild-by-content-1,2026-12-24T18:13,40f6c98,sector,make sector-gds sector-views,,,,,,,"kept build of the clean run of 12f6181 under a fresh clone: nothing to rerun; one comment line in flow/sector/route.tcl reran routing (2,370 s), finish, GDS and views, with route.odb, final.odb, Liberty and LEF byte-identical; the top would then rerun from synthesis (views compared by date); runs/clean_signoff.rst section 9"
bodrum-detour-probe-1,2026-12-24T18:07,40f6c98+,bodrum,route_repair_2 to signoff,0.040,0.000,0.081,0,0,,"second round only, on the clean run of 12f6181: 17 detoured nets lose diodes and wires, sector and register one-sink leaves left as built; first try crashed in repair_antennas (diode name taken); sign-off: 2 slew pins (1.305 ns), one register clock pin 200 ps at tt (route record section 20)"
bodrum-detour-probe-2,2026-12-24T19:02,40f6c98+,bodrum,route_repair_2 to signoff,0.054,0.000,0.074,0,0,,"second round only: the 3 detoured nets over 0.9 ns at ss routed again, macro one-sink leaves left as built; sign-off 27 passed, open electrical (wire4628/A 1.313 ns, net4623 not rerouted), levels, goals; record failed on excepted endpoints 1,038 vs 1,040; the flow of the next commit, not yet through a clean run (route record section 20)"
bodrum-detour-probe-3,2026-12-24T21:07,75c6478,bodrum,route_repair_2 to signoff,0.053,0.000,0.070,0,0,,"second round only, on the clean run of 12f6181: net4623 (two pins, no diodes, 1,809 um of guides) gets detour_0, a buf_8 halfway along its guides; sign-off 28 passed, no slew pin over 1 ns, electrical failing only on the stale slew row, open levels and goals, record passes (route record section 21)"
sector-u35-margin50,2026-12-24T22:02,a850234+,sector,make sector-gds + signoff,0.146,0.000,0.097,0,0,283640,"35% utilization (579.14 x 489.76 um), place density 0.42, slew and cap margins 50: main route 0 markers after 33 passes, 6,878 s at 8 threads; sign-off 27 passed, open goals (die area), record failed on the new areas; electrical passes (six pins over at margins of 40%); top not rebuilt on it (runs/sector_outline.rst section 5)"
release-clean-6,2026-12-24T22:02,93218d7,both,make signoff,0.053,0.000,0.070,0,0,3365603,"fourth clean checkout, release 1.0: 17,225 s beside a sector trial; sector SIGNOFF OPEN (28 passed, open goals; setup +0.145 ns, hold +0.098 ns); top SIGNOFF OPEN (29 passed, open levels and goals; no slew pin over 1 ns, port skew 0.330 ns, 63.89 mW); top byte-identical to 12f6181's up to route_ports and to probe 3's from the second round on; flat timing PASS (hold +0.070 ns worst), four-state and scan shift pass (runs/clean_signoff.rst section 10)"
release-bars-6-sector,2026-12-24T23:47,93218d7,sector,signoff run --release,0.145,0.000,0.098,,0,329731,"SIGNOFF FAIL: 28 passed; failed goals (die area); 1,199 s for the longest check (runs/clean_signoff.rst section 11)"
release-bars-6-top,2026-12-25T02:15,93218d7,bodrum,signoff run --release,0.053,0.000,0.070,,0,3365603,"SIGNOFF FAIL: 29 passed; failed levels, goals; 1,739 s for the longest check, beside the make's own top sign-off (runs/clean_signoff.rst section 11)"
release-clean-7,2026-12-24T20:56,68c16f9,both,make signoff (stopped),,,,,,,"clean checkout, stopped at about 22:00 in the sector's sign-off once probe 3 had shown the detour repeater and the stale slew row; no figures taken"
release-clean-8,2026-12-24T21:08,75c6478,both,make signoff (stopped),,,,,,,"clean checkout of the detour repeater, stopped at about 22:00 in the sector's detailed route, since its pending list still held the slew row that probe 3 showed stale; restarted as release-clean-6 on 93218d7"
sector-u35-record,2026-12-25T03:40,c70c7c9,sector,signoff run --record,0.146,0.000,0.097,0,0,283640,"sign-off of the 35% trial build again with --record for the flow's new values (files differ from c70c7c9 only in comment text): SIGNOFF OPEN, 27 passed, open goals (runs/sector_outline.rst section 6)"
bodrum-u35-grt-1,2026-12-25T03:38,c70c7c9,bodrum,global_route,,,,71,,3144948,"top on the 35% partitions, die 2585.20 x 1216.52 um: overflow 71 (met3 54) in 5 gcells along the north edge of SRAM 3, SRAM channel 64.14 um (runs/bodrum_route.rst section 22)"
bodrum-u35-grt-2,2026-12-25T03:57,c70c7c9+,bodrum,global_route,-0.489,-3.700,-0.143,0,,3144948,"SRAM rows at least 70 um apart (channel 71.04 um): no overflow, 17.40% usage; setup -1.216 ns after placement with 16 routability rounds, -0.467 to -0.489 ns after repair; detailed routing stopped after 10 minutes"
bodrum-u35-grt-3,2026-12-25T04:06,f9eeeac,bodrum,global_route,0.006,0.000,-0.014,0,,3144948,"global placement without routability mode: +0.518 ns after placement, no overflow at 14.73% usage, +0.006 ns at ss after repair, hold -0.014 ns at ff on global-route estimates"
bodrum-u35-route-3,2026-12-25T04:17,f9eeeac,bodrum,route + route_repair,0.045,0.000,0.052,,0,3144948,"detailed route 0 markers in 1,856 s; first repair round stopped with GRT-0232, caused by one clock split (clknet_leaf_85_clk_core_regs) at SRAM 2's corner, found by probes (runs/bodrum_route.rst section 22)"
bodrum-u35-signoff-1,2026-12-25T05:44,c172626,bodrum,signoff (stopped),-0.028,-0.028,-0.033,0,0,3144948,"two repair rounds: slack failed on 13 hold endpoints at ff (-0.033 ns), 1 at tt (-0.010 ns) and one setup endpoint at ss (-0.028 ns, map_bcid into a topology clock gate); stopped after the timing and routing checks (runs/bodrum_route.rst section 22)"
bodrum-u35-signoff-2,2026-12-25T06:37,c562a4f-,bodrum,signoff,0.030,0.000,0.080,0,0,3144948,"third round with setup margin 0.1 and its clock split: SIGNOFF FAIL, 26 passed; failed electrical (net3720 rerouted 827 um round, wire3725/A 1.272 ns) and ir (feed points of the 30% die off the new straps)"
bodrum-u35-signoff-3,2026-12-25T07:33,c562a4f,bodrum,signoff --record,0.031,0.000,0.083,0,0,3144948,"third round without clock split: SIGNOFF FAIL, 27 passed; failed clocks (lookup_wide[5]/CLK 258.59 ps at tt, limit 150); open levels, goals; port skew 0.320 ns, 63.88 mW, IR 0.186%, 13,802 placed cells (runs/bodrum_route.rst section 22)"
bodrum-u35-round3-probe,2026-12-25T05:53,c562a4f-,bodrum,route_repair_3 to gds,-0.036,-0.036,0.062,0,,3144948,"third round without setup margin, flow's own extraction of the final database (no sign-off): 18 hold buffers, hold +0.062 ns at ff, but setup -0.036 ns on the map_bcid clock-gate path, which led to the 0.1 ns setup margin (runs/bodrum_route.rst section 22)"
flat-u35,2026-12-25T07:58,c562a4f,both,make flat-check + scan-shift + four-state + handoff,0.249,0.000,0.083,,,3144948,"flat timing PASS in func and shift at ss, tt and ff; every budget held, least halo_in hold 0.035 ns (sector 1); port paths left to the top's sign-off down to -0.017 ns hold at ff on the flat reference; scan shift 24 chains 0 mismatches; four-state pass; handoff 60 s (doc/budgets.rst section 4)"
sector-u40-gr,2026-12-25T09:51,c562a4f-,sector,make sector-global-route,,,,31,,249601,"40% utilization and placement density 0.47 (trial values, not committed): die 542.80 x 459.84 um, global route overflow 31 (met1 8, met2 1, met3 20, met4 2) after 50 extra iterations, GRT-0116; detailed route not started (runs/sector_outline.rst section 7)"
sector-views-check-1,2026-12-25T10:37,c562a4f,sector,make views-check,,,,,,283640,"FAIL, 1,684 items: every clock-to-output and feedthrough arc of the views later than the routed layout, by up to 42.0 ps at ss, 24.5 ps at tt and 17.5 ps at ff against 10 ps, the constraints' 10 fF output load counted twice; pins, setup, hold and clock insertion within 0.01 ps; views written with no output load pass; 30 s on two threads (runs/views_check.rst)"
sector-views-check-2,2026-12-25T10:49,c562a4f+,sector,make sector-views + views-check,,,,,,283640,"views written with the output loads at 0 (flow/sector/views.tcl of the next commit) on the same routed sector: PASS, every arc within 0.5 ps of the layout at ss, tt and ff; ff clock-to-output at most 36% of ss (runs/views_check.rst section 4)"
bodrum-cts-sram-buffers,2026-12-25T09:13,9b38640,bodrum,make bodrum-gds (work folder),,,,,,3144948,"SRAM clock buffers by the nearest pin of their leaf net: tree step slack unchanged (+0.092 ns setup at ss, +0.057 ns hold at ff); leaf 85 at 190 ps at the first round (518 before); third round stopped with RSZ-0074 on net409 (runs/bodrum_route.rst section 23)"
bodrum-skip-buffering,2026-12-25T11:03,38b0eaa,bodrum,rounds 2-3 + signoff run (work folder; stopped after timing and clocks),0.096,0.000,,0,,3144948,"setup repair without rebuffering: third round passed; sign-off slack 48 of 48, electrical 19 of 19, clocks only failing on the unused pending row (runs/bodrum_route.rst section 23)"
clean-run5-3f8be1f,2026-12-25T12:22,3f8be1f,both,make signoff (clean clone moved forward by pull),0.096,0.000,0.085,0,0,3144948,"sector OPEN 28 passed, record 17 of 17; views-check PASS; top FAIL 27 passed, failed record (excepted_endpoints 1018 vs 1006), open clocks (lookup_wide[5] 166.7 ps at tt), levels, goals; four-state, scan shift, flat PASS (runs/clean_signoff.rst section 12)"
bodrum-leaf-move-probe,2026-12-25T12:15,6d0ed1c-,bodrum,route_repair_3 to gds by hand + signoff --only clocks slack electrical routing antenna,0.096,0.000,0.085,0,,3144948,"leaf buffer of clknet_leaf_85_clk_core_regs moved 447 um to its 4 loads; 16 nets rerouted, 0 markers; all five checks pass, clocks 16 of 16 without pending row (runs/bodrum_route.rst section 23)"
bodrum-record-6d0ed1c,2026-12-25T13:10,6d0ed1c,bodrum,signoff --record (work folder; final.odb identical to the clean run's),0.096,0.000,0.085,0,0,3144948,"SIGNOFF OPEN 28 passed; open levels, goals; clock slew 100.37 ps at most; port skew 0.323 ns; 63.85 mW; IR 0.186%; 13,783 placed cells"
clean-run5-ffb92ec,2026-12-25T13:56,ffb92ec,both,make signoff (same clone; nothing rebuilt),0.096,0.000,0.085,0,0,3144948,"sector SIGNOFF OPEN 28 passed (goals), record 17 of 17; views-check PASS; feed points 58 and 58 match; top SIGNOFF OPEN 29 passed (levels, goals), record 19 of 19; four-state PASS; scan shift 24 chains pass; flat PASS all six, hold +0.087 ns inside, port paths -0.024 ns at ff on the flat reference; 2,567 s (runs/clean_signoff.rst section 12)"
handoff-6d0ed1c,2026-12-25T14:00,ffb92ec,both,make handoff,,,,,,3144948,"views of both levels written from the clean run of 6d0ed1c: GDS, LEF, netlist, SDC by mode, Liberty and SPEF at ss, tt and ff, each corner in a session of its own; 41 s of stages"
sector-signoff-views-noload,2026-12-25T11:40,3f8be1f,sector,signoff run (work folder; views without output loads),0.146,0.000,0.097,0,0,283640,"SIGNOFF OPEN, 28 passed, open goals; record 17 of 17 against the figures of the c562a4f work-folder build, so the new views leave the sector figures unchanged"
clean-run6-fe004f6,2026-12-26T05:00,fe004f6,both,make signoff (fresh clone on a new machine; stopped),,,,,,283640,"sector SIGNOFF OPEN 28 passed (goals), record 17 of 17, views-check PASS; sector detailed route 10,649 s; top detailed route 3,146 s, first round antenna stage 2,289 s; second round repaired to setup +0.100 ns at ss, hold +0.085 ns at ff; top GDS written, stopped by the session end during the top sign-off after its timing records (mean clock arrival at the top registers in func: clk_core 4.997, 2.798, 1.849 ns and hclk 0.677, 0.382, 0.254 ns at ss, tt, ff) (runs/clean_signoff.rst section 13)"
antenna-9982e9d,2026-12-26T23:55,3904166/9982e9d,both,"make signoff (work folder from an empty build; sector on 3904166, top on 9982e9d)",0.093,0.000,0.080,0,0,3144948,"sector SIGNOFF OPEN 28 passed (goals), record 17 of 17, views-check PASS; top SIGNOFF FAIL on record alone (excepted endpoints 1028 against 1018), antenna, drc, lvs pass; GDS antenna check with the macros passes at both levels (217 s, 738 s); four-state, scan shift, flat timing pass; 908 diodes, 133 output and 517 input buffers beside macro pins"
trial-abstract-base-3904166,2026-12-26T20:25,3904166,bodrum,"global_route (scratch build on the placed sector abstract, before the antenna change)",-2.823,-226.443,-0.162,GRT-0232,,,"509 input buffers beside macro pins; stopped in the incremental route after repair on congestion (GRT-0232); slack before repair, placed abstract without the sector's wires"
trial-abstract-9982e9d,2026-12-26T20:32,9982e9d,bodrum,"global_route (scratch build on the placed sector abstract, with the antenna change; stopped by hand)",-2.788,-223.445,-0.131,,,,"509 input and 135 output buffers beside macro pins; stopped by hand after 10 minutes in the incremental route after repair, where the run before it had failed; the placed abstract was judged no fair ground for the comparison"
antenna-9982e9d-record,2026-12-27T00:35,9982e9d,bodrum,"signoff run --record on the build of antenna-9982e9d",0.093,0.000,0.080,0,0,3144948,"SIGNOFF OPEN, 28 passed, open levels and goals; runs/signoff.csv top rows renewed (excepted endpoints 1028, timed 9462)"
