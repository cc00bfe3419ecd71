run,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,core_um2,cells_synth,cells_placed,slvt_pct,record
a0-place-1,RB_DEPTH 32,detailed placement,0 (worst +55.9),0,not judged (ideal clocks),GPL 0.100,not routed,22060,43536,50451,1.4,a0-place-1.rst
a0-place-2,RB_DEPTH 32,detailed placement,0 (worst +74.5),0,+17.9 (ideal clocks),GPL 0.099; GRT 184 edges over adjusted capacity,not routed,22045,43536,50563,0.2,a0-place-2.rst
a0-cts-1,"1b7a31d, RB_DEPTH 32",clock tree (chains in placement order),0 (worst +17.7),0,-57.8 before repair; 11141 hold buffers at the limit,not routed,not routed,22045,43536,50563,0.2,a0-cts-1.rst
a0-cts-2,"1b7a31d, RB_DEPTH 32",clock tree (chains by clock leaf; pclk delayed),0 (worst +13.8),0,+15.0 (FF); 1751 hold buffers,not routed,not routed,22045,43536,51165,1.8,a0-cts-1.rst
a0-grt-1,"1b7a31d, RB_DEPTH 32",global route (0.25 held back on every layer),0 (worst +13.8 at the tree),0,+15.0 (FF) at the tree,GRT 1656 tracks on 1623 edges,not routed,22045,43536,51165,1.8,a0-route-1.rst
a0-route-1,"fe2edaf, RB_DEPTH 24",detailed route (no macro gaps; M6 not held back),0 (worst +18.1 at the tree),0,+15.1 (FF) at the tree,GRT 1 track,1072 (router stopped),21473,42640,49232,1.9,a0-route-1.rst
a0-route-2,"fe2edaf, RB_DEPTH 24",final (4.32 um macro gaps; M6 0.1; M8/M9 straps 1.0 apart),0 (worst +74.3 extracted),0,+15.1 (FF extracted),GRT 3 tracks,14 (M8/M9 straps) then 0,21473,42640,49368,1.5,a0-route-1.rst
a0-signoff-1,"84c98ba, RB_DEPTH 25",GDS and full sign-off (FAIL: ir; electrical; structure; crossings),0 (worst +86.2 sign-off),0,+14.6 (FF sign-off),GRT 1 track,0 router; 0 drc,21681,43718,50920,1.9,a0-signoff-1.rst
a0-final-24,"f759c0c, RB_DEPTH 24",GDS; sign-off placement slack electrical (pass),0 (worst +74.3 extracted; sign-off slack pass),0,+15.1 (FF extracted; sign-off slack pass),GRT 3 tracks,0 router,21473,42640,49368,1.5,a0-signoff-1.rst
a0-ir-1,"f759c0c, RB_DEPTH 24",sign-off ir only (feed points and macro model varied),not judged,not judged,not judged,not judged,not judged,21473,42640,49368,1.5,a0-ir-1.rst
a0-signoff-2a,"ebc4a00, RB_DEPTH 24",GDS and full sign-off (FAIL: electrical; bench and its followers on the old bench),0 (worst +93.7 sign-off),0,+12.5 (FF sign-off),GRT 6 tracks,0 router; 0 drc,21459,42510,49503,2.4,a0-signoff-2.rst
a0-signoff-2b,"4963583, RB_DEPTH 24",GDS and full sign-off (FAIL: electrical scan_en slew),0 (worst +34.1 sign-off),0,+13.8 (FF sign-off),GRT 2 tracks,0 router; 0 drc,21459,42510,49607,0.6,a0-signoff-2.rst
a0-signoff-2,"9d0ec2e, RB_DEPTH 24 (RTL freeze)",GDS and full sign-off (SIGNOFF PASS),0 (worst +47.4 sign-off),0,+14.6 (FF sign-off),GRT 3 tracks,0 router; 0 drc,21459,42510,49607,0.4,a0-signoff-2.rst
views-readback-a0,"73885c3, RB_DEPTH 24 (RTL freeze)",hand-off views read back (PASS; model setup within 13.3 ps of flat),not judged,not judged,not judged,not judged,not judged,21459,42518,49607,not judged,views-readback-a0.rst
b0-function-1,"86d7828, eco/01 and eco/02 on RTL freeze",B0 function sign-off (design bench coverage mutants goals PASS; lock N/A),not run,not run,not run,not run,not run,not run,not run,not run,not run,b0-function-1.rst
b0-eco-trial-1,"187fc33 (A0, spares resized), e741ede (ECO stages)",both B0 changes on a copy of the routed A0 (trial),0 (worst +24.0 router; change 1 +220.0; change 2 +362.2),0,+11.3 (FF router),not judged,0 router,21459,42518,49869,not judged,b0-eco-trial-1.rst
a0-signoff-3a,"187fc33, RB_DEPTH 24 (RTL freeze)",GDS and full sign-off (FAIL: electrical scan_en slew 0.328 ns; record),0 (worst +23.5 sign-off),0,+11.3 (FF router),not recorded,0 router; 0 drc,21459,42510,49869,0.5,a0-signoff-3.rst
a0-signoff-3b,"0c4afa8, RB_DEPTH 24 (RTL freeze)",GDS; own checks (FAIL: idle power 16.2 %),0 (worst +82.8 router),0,+12.1 (FF router),not judged,0 router,21459,42518,not judged,not judged,a0-signoff-3.rst
a0-signoff-3,"929300d, RB_DEPTH 24 (RTL freeze), clean clone",GDS and full sign-off (SIGNOFF PASS) with every own check,0 (worst +12.7 sign-off),0,+13.8 (FF sign-off),GRT 2 tracks,0 router; 0 drc,21459,42510,49869,0.4,a0-signoff-3.rst
b0-signoff-1a,"213db74 (A0 layout of f019369)",B0 ECO and full sign-off (FAIL: electrical port_buffers on sf_rdata_poison and sf_rdata_valid; A0's scan_en slew),0 (router),0,not recorded,not judged,0 router,21459,42086,not judged,not judged,b0-signoff-1.rst
b0-signoff-1,"929300d, eco/01 and eco/02, clean clone",B0 ECO and full sign-off (SIGNOFF PASS; frozen 0 changes; 14 nets rerouted) with every own check,0 (worst +13.1 sign-off),0,+13.8 (FF sign-off),0 (metal-only),0 router; 0 drc,21459,42078,49869 (A0's cells),0.4,b0-signoff-1.rst
views-readback-hold,"b8d88fb (the RTL, flow and changes of 929300d), RB_DEPTH 24 (RTL freeze)",hand-off views of A0 and B0 read back with hold at FF (PASS; model hold within 2.9 ps of flat against 5 ps),not judged,not judged,not judged,not judged,not judged,not judged,42518,not judged,not judged,views-readback-hold.rst
b0-equivalence-1,"c949327 (the RTL, flow and changes of 929300d), eco/01 and eco/02",B0 equivalence in two steps (PROVED; the direct job INCONCLUSIVE; the faulty netlist NOT-EQUIVALENT),not judged,not judged,not judged,not judged,not judged,not judged,42078,not judged,not judged,b0-equivalence-1.rst
mutant-22,"cd283f0 (A0's RTL), mutant 22 of sign-off's mutants check",proof from reset (difference on inputs the interface forbids) and test=checkpoints (kills the mutant on A0 and B0),not judged,not judged,not judged,not judged,not judged,not judged,42510,not judged,not judged,mutant-22.rst
release-1.0.1-a0,"c2d499d, RB_DEPTH 24 (RTL freeze), checkout with an empty build",GDS and full sign-off (SIGNOFF PASS; --release PASS; lock and record judged) with every own check,0 (worst +12.7 sign-off),0,+13.8 (FF sign-off),GRT 2 tracks,0 router; 0 drc,21459,42510,49869,0.4,release-1.0.1.rst
release-1.0.1-b0,"c2d499d, eco/01 and eco/02, checkout with an empty build",B0 ECO and full sign-off (SIGNOFF PASS; --release PASS; frozen 0 changes) with every own check and make b0-equivalence,0 (worst +13.1 sign-off),0,+13.8 (FF sign-off),0 (metal-only),0 router; 0 drc,21459,42078,49869 (A0's cells),0.4,release-1.0.1.rst
g1-trial-1,"3d45484, B0's RTL (eco/01, eco/02) without the grade's changes",routed at 1.000 ns (placed and post-tree groups recorded),0 (worst +1.7 routed; +9.0 after the tree),0,+14.9 (FF routed),GRT 7 tracks,0 router,21459,43573,50759,3.1,g1-trial-1.rst
g1-route-1a,"3d45484, the grade's RTL (grade/01, grade/02)",tree stage stopped (FLW-0952: a clock inverter on scan chain 10),0 (worst +49.2 placed),0,+26.5 (ideal clocks),not routed,not routed,21459,43018,50678,3.0,g1-route-1.rst
g1-route-1,"4db9a90, the grade's RTL (grade/01, grade/02)",final and sign-off (every check but record; idle power 14.3 % at 1.000 ns),0 (worst +4.9 sign-off),0,+14.5 (FF sign-off),GRT 14 tracks,0 router; 0 drc,21459,43018,54890,0.90,g1-route-1.rst
g1-signoff-1,"8ceb672 and 3e9b794, the grade's RTL (grade/01, grade/02), layout of 4db9a90",sign-off with --record (SIGNOFF PASS; 29 checks) and --release (SIGNOFF PASS; 30 checks; record judged),0 (worst +4.9 sign-off),0,+14.5 (FF sign-off),GRT 14 tracks,0 router; 0 drc,21459,43018,54890,0.90,g1-route-1.rst
steppings-check-1,"92f9b57, A0's and B0's RTL, layouts of release 1.0.1 rebuilt at d6ceda9",full sign-off of A0 and B0 after the grade's shared changes (SIGNOFF PASS on both; record judged),0 (worst +12.7 A0; +13.1 B0),0,+13.8 (FF sign-off),not judged (release 1.0.1's layouts),not judged,21459,42510 (A0); 42078 (B0),49869,0.37,steppings-check-1.rst
release-1.1,"cc287b1, A0's RTL, B0's patches (eco/), the grade's patches (grade/)",make signoff from an empty build folder (every step passed) and --release on A0 (29 checks) B0 (30) and the grade (30): SIGNOFF PASS on all,0 (worst +12.7 A0; +13.1 B0; +4.9 grade),0,+13.8 A0; +13.8 B0; +14.5 grade (FF sign-off),not judged (layouts equal to release 1.0.1 and g1-route-1),0 drc on each,21459,42510 (A0); 42078 (B0); 43018 (grade),49869 (A0 and B0); 54890 (grade),0.37 (A0 and B0); 0.90 (grade),release-1.1.rst
g1-power-1,"cc287b1, release 1.1's grade",power of the released layout: sign-off's check against the idle check cause by cause; split by kind and unit; idle fractions,0 (worst +4.9 sign-off),0,+14.5 (FF sign-off),not judged (release 1.1's layout),not judged,21459,43018,54890,0.90,g1-power-1.rst
g1-power-2,"grade/01 to 04 (bf1df58), run s5 of the layout pass",routed layouts of the power recovery (p03 p04 s1 to s6); power by sign-off's power check; s5 the lowest that keeps every other target (11.451 mW),0 (worst +27.1 routed report),0,+13.9 (FF routed report),GRT 7 tracks on 7 edges,not judged,21459,43110,54781,2.24,g1-power-2.rst
g1-power-2-s7,"grade/01 to 04, flow of e96b625 (build/g1)","routed layout with port buffers kept and global placement not priced; sign-off --only power,electrical,slack: 3 passed (11.922 mW)",0 (worst +16.8 sign-off),0,+16.0 (FF sign-off),not judged,not judged,21459,43110,not read,1.42,g1-power-2.rst
g1-power-3,"grade/01 to 04, flow of 12b309c, run s13 of the pass","routed layouts s8 to s13: logic kept in global placement, recovery path by path on exact extraction; power by sign-off (11.481 mW on s13, goal 11.2 open)",0 (worst +7.7 routed report; +9.5 sign-off),0,+11.2 (FF routed report; +10.4 sign-off),GRT 10 tracks on 10 edges,0 drc (sign-off),21459,43102,54474,0.44,g1-power-3.rst
release-1.2,"69ced1b, A0's RTL, B0's patches (eco/), the grade's patches (grade/01 to 04)",make signoff from an empty build folder (every step ran; grade SIGNOFF OPEN on goals) and --release on A0 (29 checks) B0 (30) and the grade (SIGNOFF FAIL on goals alone; 29 passed),0 (worst +12.7 A0; +13.1 B0; +9.5 grade),0,+13.8 A0; +13.8 B0; +10.4 grade (FF sign-off),not judged (layouts equal to release 1.0.1 and g1-power-3 s13),0 drc on each,21459,42510 (A0); 42078 (B0); 43102 (grade),49869 (A0 and B0); 54466 (grade),0.37 (A0 and B0); 0.44 (grade),release-1.2.rst
g1-power-4,"grade/01 to 04, flow of acb4b3d (s14, s15) and e616cb7 (s16) with hold margins changed (not committed), runs s14 to s16","routed layouts: s14 hold margins 5 ps (11.274 mW, setup +4.0 ps under the 5 ps guard), s15 hold margins 2 ps (11.592 mW, recovery taken back), s16 s14 with setup aimed at 5 ps in the last routed repair (11.301 mW; full sign-off: every check but goals, frozen passed on its own run); goal 11.2 not met",0 (worst +4.0 s14; +12.2 s15; +6.1 s16; routed report; +10.9 s16 sign-off),0,+10.5 s14; +6.9 s15; +10.6 s16 (FF routed report; +10.4 s16 sign-off),not judged,0 drc (s16 sign-off),21459,43102,not read,0.38 (s14 and s16); 3.28 (s15),g1-power-4.rst
b0-reset-ready-1,B0 with eco/03 (flow of e67415c),"change 3 on B0's routed database (spare flop, inverter, four AND2); b0-equivalence both steps; b0-ready-test; sign-off --record: SIGNOFF PASS (29 passed)",0 (worst +12.2 sign-off),0,+14.4 (FF sign-off),not judged (metal-only),0 drc (sign-off); router 0 violations,21459,42232,49869 (A0's),0.37,b0-reset-ready-1.rst
g1-reset-ready-1,grade/01 to 04 rebased on B0 with eco/03 (flow of e67415c),new layout from synthesis with release 1.2's flow; sign-off --record: SIGNOFF OPEN on goals alone (28 passed; 11.423 mW against 11.2),0 (worst +10.5 routed report; +14.8 sign-off),0,+14.9 (FF routed report; +14.5 sign-off),not judged,0 drc (sign-off),21459,42656,54140,0.47,g1-reset-ready-1.rst
release-1.3,"804579b, A0's RTL, B0's patches eco/01 to 03, the grade's patches (grade/01 to 04)",make signoff from an empty build folder (every step ran; grade SIGNOFF OPEN on goals) and --release on A0 (29 checks) B0 (30) and the grade (SIGNOFF FAIL on goals alone; 29 passed); bad inputs: all failed as they must but b0-equivalence-bad's set-gate netlist (INCONCLUSIVE),0 (worst +12.7 A0; +12.2 B0; +14.8 grade),0,+13.8 A0; +14.4 B0; +14.5 grade (FF sign-off),"not judged (layouts equal to release 1.0.1, b0-reset-ready-1 and g1-reset-ready-1)",0 drc on each,21459,42510 (A0); 42232 (B0); 42656 (grade),49869 (A0 and B0); 54140 (grade),0.37 (A0 and B0); 0.47 (grade),release-1.3.rst
