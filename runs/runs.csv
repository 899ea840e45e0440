run,level,stage,rtl_commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
engine-place-1,dtf_engine,3_place,uncommitted RTL before 5812353,+36.9,0,-12.7 (ideal clocks),not run,not run,8129.8 cells + 6340.2 macros,first full-size run; routability-driven placement on
engine-place-2,dtf_engine,3_place,uncommitted RTL before 5812353,+64.6,0,not recorded,not run,not run,not recorded,routability-driven placement off
engine-place-3,dtf_engine,3_place,uncommitted RTL between 5812353 and 0f619a3,-6.1,-6.1,-12.6 (ideal clocks),not run,not run,8093.8 cells + 6340.2 macros,scan_slot fanout into the stage-5 index select
engine-place-4,dtf_engine,3_place,0f619a3,+96.0,0,-11.0 (ideal clocks),0 (global route of the placed design),not run,8148.7 cells + 6340.2 macros,registered slot select; current
top-place-1,dtf_top,3_place,5812353,+141.5,0,+22.1 slow / -38.7 fast (ideal clocks),0 (scratch global route),not run,1433 top cells in a 596.1 x 504.4 um die,engine views from a copy of an earlier engine placement with an unrepaired clock tree: estimate
engine-cts-3,dtf_engine,4_cts,0be98fc,not recorded,not recorded,8798 hold buffers,not run,not run,+4.3% area,one tap buffer for each SRAM; hold margin 10 ps
engine-cts-6,dtf_engine,4_cts,0be98fc,+5.0,0,+4.9 (3268 hold buffers),not run,not run,not recorded,chains reordered by clock arrival; hold margin 5 ps
engine-route-1,dtf_engine,6_final,0be98fc,+19.4,0,-2.1 (5 endpoints),0,0 router / 0 deck,8840.5 cells + 6340.2 macros,first routed engine; signoff FAIL on structure slew port_buffers hold
engine-route-2,dtf_engine,6_final,0be98fc,+11.7,0,-0.65 (3 endpoints),0,0 router,not recorded,slew margin and scan_out port buffers; parasitics lost on four bracketed names
engine-route-3,dtf_engine,6_final,0be98fc,+11.7,0,-0.65 (3 endpoints),0,0 router / 0 deck,8843.2 cells + 6340.2 macros,engine-route-2 with plain names before the final report; signoff FAIL on slack only
top-route-1,dtf_top,5_2_route (detailed routing unfinished),0be98fc,+11.4 at global route,0,+8.9 at global route (fast),0,83 router violations after 8 iterations,12627 top cells,routed engine views; 3720 + 228 hold buffers
top-route-2,dtf_top,5_2_route (stopped),0be98fc,+20.9 at global route,0,+9.5 at global route (fast),0,90 router violations after 6 iterations,3252 hold buffers,chains in clock-arrival order; one worker alone in the spine beside column 0
top-route-2p,dtf_top,5_2_route (stopped),0be98fc,+17.2 at global route,0,+8.8 at global route (fast),0,74 router violations after 6 iterations,3347 hold buffers,top-route-2 with one site of padding (scratch folder); stalled in the same place
top-route-3,dtf_top,6_final,0be98fc,+30.6,0,-34.6 (319 endpoints at FF),0,0 router,11800 top cells,placement density 0.30 and padding; signoff FAIL on electrical slack clocks ir (structure and crossings listed after)
top-route-4,dtf_top,6_final,0be98fc,+28.9,0,-1.0 (2 endpoints at FF),0,0 router / 0 deck (612 windows),12665 top cells,scan_en free in the flow and engine lead 40 ps (7 threads); signoff FAIL on electrical slack clocks ir levels
engine-route-4,dtf_engine,6_final (hold ECO),0be98fc,+17.8,0,+8.19,0,0 (signoff routing and drc pass),9066.2 cells + 6340.2 macros,hold ECO stage at commit 767c131: one round of 2185 cells and a full route; SIGNOFF PASS
top-route-5,dtf_top,6_final (hold ECO),0be98fc,+1.3 (flow final),0,+8.83 (flow ECO),0,0,not recorded,gate buffer; link lead 50 ps; new M7 to M9 grid; hold ECO in 2 rounds (192 cells); built on engine-route-3 views; signoff electrical fails on 4 HB1xp67 ECO repeaters; whole signoff stopped after 12 checks
engine-route-5,dtf_engine,6_final (hold ECO),0be98fc,+17.8,0,+8.19,0,0 (signoff routing and drc pass),9066.2 cells + 6340.2 macros,rebuilt from an empty build at commit 14628d1 (ECO with the dont-use list; commit 1a13d04): one round of 2185 cells; figures equal to engine-route-4; SIGNOFF PASS in make signoff
top-trial-1,dtf_top,6_final (hold ECO; engine cells empty in the GDS),0be98fc,+21.8 (flow ECO),0,+9.06 (flow ECO),0,0 deck (612 windows; gds/cells fails on the empty engines),not recorded,built at commit 14628d1 on views of the engine placed and given a plain tree (make top-early views); signoff --only: routing and ir pass (0.97%); clocks fail (5 pins at 107 ps; one 127 um leaf); electrical fails (one long-wire repeater input at 0.40 ns after 2 ECO rounds)
top-route-6,dtf_top,6_final (hold ECO),0be98fc,+34.3 (signoff),0,+9.09 (signoff),0,0 router / deck: see runs/top-route-6-signoff.txt,1880.4 top cell area (signoff),commit fe21e0d on engine-route-5 views: leaf_rehome moved 14 registers; ECO in 2 rounds (188 cells) of up to 3; signoff in two --only parts: every check passes but record (stale row) and goals (bench figures in the function part)
top-route-7,dtf_top,6_final (hold ECO),0be98fc,+12.42 (flow ECO),0,+9.08 (flow ECO),0,not run,not recorded,commit 8ec2b7e on engine-route-5 views from top-route-6's placement: far leaf buffer rehung; GRT slew margin 30%; ECO in 3 rounds (316 cells); flow clock report skew 78.7 ps SS / 68.3 ps FF; flat-timing fails func FF hold -2.70 ps (1 endpoint); not signed off
top-route-8,dtf_top,6_final (hold ECO),0be98fc,+56.2 (signoff),0,+8.65 (signoff),0,0 (signoff drc on 612 sampled windows; router 0),1905.5 top cell area (signoff),commit 227e8db on engine-route-5 views from top-route-6's placement: leaf rehung; branch buffers centred; gate tap by least skew; ECO in 3 rounds (315 cells; 6126 s); SIGNOFF PASS in a whole signoff run (--record; 57 min on cores 0-7); flat-timing PASS (func FF hold +0.05 ps); targets-check PASS 18/18 (top skew 74.0 ps SS); scan-flush-top PASS
top-route-9,dtf_top,6_final (hold ECO),0be98fc,+61.7 (flow final),0,+8.44 (flow ECO),0,not run,not recorded,commit 5033490: top-route-8's routed database through ECO (margins 15%; 2 rounds; 117 cells; 3226 s) final and GDS with the flow's commands outside make; flow clock report skew 78.7 ps SS / 70.2 ps FF; flat-timing PASS (func FF hold +3.17 ps); targets-check PASS 18/18; no signoff run
top-route-10,dtf_top,5_4_eco (first check),0be98fc,-11.0 (flow ECO check),not read,+0.73 (flow ECO check),0,not run,not recorded,commit 9a3a08f from synthesis on engine-route-5 views in a separate checkout: reset synchroniser to output merger setup -11.0 ps routed (global route +2.1 ps); stopped in the ECO's first round
top-route-11,dtf_top,5_4_eco (first check),0be98fc,+17.02 (flow ECO check),not read,+0.73 (flow ECO check),0,not run,not recorded,commit 360d5a0 (setup repair margin 25 ps after the tree and at global route): global route setup +28.6 ps; port skew 52.4 ps SS at the tree stage and 54.8 ps routed (own measure that reproduces signoff's 26.0 ps on top-route-8); stopped in the ECO's first round
top-route-12,dtf_top,6_final (hold ECO),0be98fc,+50.92 (flow ECO),0,+9.27 (flow ECO),0,not run,1939.2 top cell area (signoff --only placement),commit 0a5f3c1 (port register leaves) from synthesis on engine-route-5 views in a separate checkout; ECO 4 checks 3 rounds (162 cells); skew 88.1 ps SS / 77.8 ps FF; flat-timing PASS (func FF hold +6.74 ps); netlist and DEF equal to release-1.0's top; its placement slack constrained and exceptions figures recorded in runs/signoff.csv
release-1.0 engine,dtf_engine,6_final (hold ECO),0be98fc,+17.85 (signoff),0,+8.19 (signoff),0,0 (signoff),9066.2 cell area (signoff),make signoff from an empty build (tree of 8b45f58; engine stages on 9a3a08f's equal content): SIGNOFF PASS; views byte for byte those of engine-route-5; build 9845 s on cores 0-7
release-1.0 top,dtf_top,6_final (hold ECO),0be98fc,+50.92 (signoff),0,+9.27 (signoff),0,0 (signoff drc on sampled windows),1939.2 top cell area (signoff),make signoff from an empty build (tree of 8b45f58): SIGNOFF PASS (4246 s on cores 8-14); flat-timing PASS (func FF hold +6.74 ps); targets-check PASS (skew 88.1 ps SS); scan-flush-top PASS; equal to top-route-12
release-1.0-b,dtf_top,6_final (hold ECO); signoff stopped in drc,0be98fc,+50.92 (flow ECO),0,+9.27 (flow ECO),not recorded,not judged (signoff drc not ended),not recorded,make signoff on a clean checkout of 082b2db from an empty build at the pinned lanes (begun 22:24 UTC 2026-12-24); ended with its machine while the top's signoff was in drc (26 checks passed and none failed; drc levels goals faults and record not judged); engine SIGNOFF PASS (30 checks; setup +17.845 ps; hold +8.19 ps; 56083 cells synthesized; 9066.2 um2 cell area; 52.571 mW) after a build of 12137 s; top build ended at 24572 s; top ECO 4 checks as release-1.0 (162 cells); flat-timing PASS (func FF hold +6.74 ps); targets-check PASS (skew 88.1 ps SS); 6_final.odb of both levels equal to release-1.0's; engine SPEF differs in its *DATE line only
engine-route-6,dtf_engine,6_final (hold ECO; whole signoff: all checks pass but record),9fadec9,+21.7 (signoff slack on 6_final),0,+4.3 (signoff slack on 6_final; -2.33 before the ECO),0,0 (detailed route),9059.5 cells in global placement,release-1.1 RTL with an SRAM clock gate per macro; 14 threads on cores 0-13; detailed route 83.8 min; signoff power 28.77 mW on 6_final (28.75 before the ECO; release 1.0: 52.57); SRAM gate enable setup +308 ps or more at SS and hold +121 ps or more at FF; ECO one round (hold -4.10 -> +4.30 ps; 2469 cells); incremental ECO route stopped on DRT-1231 and was dropped; whole signoff on 6_final (commit ae2d80a): 29 checks pass and record fails on the power row of release 1.0 (28.771 against 52.571 mW; R5-5)
top-route-13,dtf_top,6_final (hold ECO; whole signoff),9fadec9,+69.7 (signoff),0,+6.5 (signoff),0,0 (signoff drc on sampled windows),1925.2 top cell area (signoff),flow commit 868b058 on engine-route-6 views; 14 threads cores 1-14; detailed route 2594 s; ECO one round 3179 s (hold -6.19 -> +6.48 ps; 198 cells; 1 slew miss); signoff FAIL on clocks (one clock pin slew 88.9 ps at TT against 60: leaf repeater moved by leaf_rehome; fixed in 76b841e) levels and record (power rows of release 1.0); power 237.59 mW (release 1.0: 427.91); flat-timing PASS (func FF hold +4.48 ps); targets-check PASS (skew 94.5 ps SS)
engine-route-7,dtf_engine,5_2_route (killed),9fadec9,+13.3 (global route),0,not recorded,0,not run,43.0% standard-cell utilization at global route,engine-route-6 placement with HOLD_SLACK_MARGIN 15 (was 5) in a separate checkout; 4 threads cores 11-14; 8268 hold buffers at the tree and 338 at global route; detailed route 11610 violations after iteration 0; killed by the out-of-memory handler after 100 min beside three other runs
top-route-14,dtf_top,6_final (hold ECO; signoff clocks slack electrical only),9fadec9,+49.4 (signoff),0,+9.3 (signoff),0,not run,not recorded,commit 868b058 with the leaf repeater fix (76b841e) and the hold margin 20 ps and slew margin 40% (a4f5215) in a separate checkout on engine-route-6 views; 14 threads cores 1-14 beside other runs; 9234 s to GDS; detailed route 3338 s; ECO first check hold -3.50 ps on one endpoint and no slew miss; one round (1 cell) 2871 s; skew 70.7 ps SS; signoff --only clocks slack electrical PASS (clock pin slew 38.8 ps)
engine-route-8,dtf_engine,6_final (recording run; whole signoff: all checks pass but record),9fadec9,+23.9 (signoff slack on 6_final),0,+7.75 (signoff slack on 6_final; ECO first check +7.75),0,0 (signoff drc),9212.1 cell area (signoff),make signoff from an empty build on a clean clone of 5c88122 (flow a4f5215: engine hold margin 15 ps); 14 threads cores 0-13; 8268 hold buffers at the tree and 338 at global route; detailed route 5736 s (11610 1300 698 9 0 violations); hold ECO no round; build 9207 s; signoff record fails on the power row of release 1.0 only (28.798 against 52.571 mW); skew 84.0 ps; clock pin slew 53.4 ps
top-route-15,dtf_top,4_1_cts (stopped),9fadec9,not run,not run,+3.5 (tree stage hold repair),not run,not run,not recorded,recording run's first top on engine-route-8 views with HOLD_SLACK_MARGIN 30 (commit 068a229); tree stage hold repair stopped at its buffer limit (RSZ-0060 after 5982 buffers); margin back to 20 in 7453c34
top-route-16,dtf_top,6_final (recording run; whole signoff: all checks pass but record),9fadec9,+59.3 (signoff slack on 6_final),0,+6.47 (signoff slack on 6_final; flat -7.33 func FF and -3.05 shift FF on scan_in[32]),0,0 (signoff drc),2098.5 cell area (signoff),recording run's top on engine-route-8 views (commit 7453c34 then 9aa7095); tree stage 5036 hold buffers 1041 s; global route stopped on GRT-0232 (net3353 routed over engine 4 by the stock single-net reroute) and passed in a trial with the repairs of 9aa7095 (572 s; 560 hold buffers); third make signoff resumed at global route (684 s; equal to the trial byte for byte); detailed route 3216 s; hold ECO first check +11.21 ps setup +59.30 ps no slew miss: no round; final 692 s and GDS 36 s in a fourth make signoff; signoff record fails on release 1.0 rows only (power 237.96 against 427.91 mW; cell area; wire length); flat timing fails on scan_in[32] (fixed by 5368ba9); skew 73.6 ps; port skew 16.7 ps; clock pin slew 30.7 ps; IR 0.89%
top-route-16-port,dtf_top,5_1_grt (trial),9fadec9,+31.3 (global route estimate),0,+17.5 (global route estimate),0,not run,not recorded,trial of 5368ba9 (scan input hold allowance 25 ps) on a copy of top-route-16 after its tree stage at 4 threads on cores 11-14 beside the recording run; 815 s; 563 hold buffers (560 without); scan_in[32] +79.8 ps at FF (was +51.3); SDC written after the stage equal to the stage's without the allowance; the ECO script with the allowance read hold -13.79 ps on top-route-16 (its +11.21 less 25)
release-1.1 engine,dtf_engine,6_final (hold ECO: no round),9fadec9,+23.9 (signoff),0,+7.75 (signoff),0,0 (signoff),9212.1 cell area (signoff),make signoff from an empty build on a clean clone of the release commit e24c4d8 (begun 01:17:06 UTC 2026-12-26; stopped at 13916 s during the top's signoff and run again in the same checkout and build at 05:25 UTC): SIGNOFF PASS in both invocations (30 checks; 28.798 mW at TT on the workload; estimate); build 7701 s at 14 threads on cores 0-13 (detailed route 4502 s); 6_final.odb equal byte for byte to engine-route-8's; SPEF from *NAME_MAP equal too
release-1.1 top,dtf_top,6_final (hold ECO: no round),9fadec9,+68.77 (signoff),0,+14.76 (signoff),0,0 (signoff drc on sampled windows),2098.7 top cell area (signoff),same run: top build 5047 s (global route 585 s with the scan input allowance: 563 hold buffers; detailed route 2683 s; ECO first check hold +10.58 ps with the allowance and setup +68.77 ps: no round); SIGNOFF PASS in the second invocation (31 checks; 4529 s at 14 threads on cores 1-14; power 237.96 mW at TT on the workload; estimate); flat-timing PASS (FF hold +7.75 ps in both modes; SS setup +23.92 ps); targets-check PASS (18; skew 75.6 ps SS); scan flushes PASS; serial chain 17285 s
release-1.0 engine rebuild,dtf_engine,5_3_fillcell (before the hold ECO; power only),0be98fc,not run,not run,not run,0,not run,not recorded,release 1.0's tree (082b2db) in a separate checkout at 8 threads on cores 0-7 resumed from its global route for the power rows of release 1.0 (runs/power-1.1.rst section 4); signoff power check alone on a renamed copy of 5_3_fillcell.odb: 52.564 mW at TT on the workload (release 1.0 signoff 52.571 mW; estimate); SRAM internal 26.960 mW; clock tree 3.084; registers 2.023; logic 1.099; hold cells 0.099; hold ECO and final stage not run to their end
hit-index-1 engine,dtf_engine,6_final (hold ECO: no round),eb06a2f,+40.86 (final report),0,+3.61 (ECO first check),0,0 (detailed route),13936 cell area (final report; 20276 with macros),make signoff from an empty build on a clean clone of 62c432d (moved to b91effa before the top's first stage; no engine input changed): build 9663 s at 14 threads on cores 0-13 (detailed route 81.7 min); 74407 synthesized cells; core 133.056 x 266.220 um at 52.0%; CTS hold -26.4 ps after 6721 hold buffers; GRT no overflow with setup +3.3 and hold +14.9 ps; probe bench and xprop and sram-gates pass
hit-index-1 top,dtf_top,6_final (hold ECO: 3 rounds),eb06a2f,+13.49 (final report),0,+11.19 (ECO fourth check),0,not read at this record (signoff drc running),not recorded,same run on the engine of hit-index-1; second invocation of make signoff at 00:15 UTC 2026-12-27 on e6d72c1 (records only after b91effa): detailed route 4049 s; hold ECO 11690 s with three rounds each routing the whole top (checks: hold -3.15/+9.88/+9.70/+11.19 ps; slew misses 3/4/1/0); final and GDS 951 s; signoff run --record: clocks FAIL (clock pin slew 84.3 ps at TT on 112 of 2644 pins; leaf net wiring) and drc still running at the record; scan-flush-top PASS; flat-timing PASS (func SS setup +13.49 ps; FF hold +3.63 ps in both modes on the engine path); targets-check FAIL 2 of 18 (engine clock insertion at the worst register 394.5 ps against 350, mean 350.4; top skew at SS 123.7 ps against 100)
hit-index-2 top,dtf_top,6_final (hold ECO: 1 round),eb06a2f,+28.7 (final report),0,+9.08 (ECO second check),0,0 (detailed route),not recorded,"top built again at 892f17a (top clock tree: leaf_balance.tcl) in /work/run13 on the engine of hit-index-1 (engine stage keys matched; top keys did not, absolute paths) at 14 threads on cores 1-14: synthesis to placement 415 s; tree 538 s (skew 51.6 ps SS / 48.4 FF; 185 early-leaf buffers; 69 leaf buffers centred); global route 799 s (no overflow; hold -9.7 ps FF after the final full route); detailed route 3781 s; hold ECO 3449 s with one round (check 1: hold +2.00 ps and 1 slew miss; check 2: hold +9.08 ps, setup +28.68 ps); final 881 s; GDS 36 s; skew 81.3 ps SS / 72.2 ps FF; engine pins 470.8-496.6 ps SS (branch partly on M4); scan-flush-top PASS; flat-timing PASS (func SS setup +28.68 ps; FF hold +3.55 ps; across engines hold +5.16 ps); targets-check FAIL 1 of 18 (engine clock insertion max 394.4 ps against 350); top signoff run --record: SIGNOFF OPEN (28 passed; open levels and goals, both pending; clocks PASS with clock pin slew 47.7 ps at TT; drc 0); make handoff PASS (24 items); integration-note refused (two runs)"
hit-index-3 engine,dtf_engine,6_final (hold ECO: no round; setup swap),117e278,+1.04 (final report),0,+6.80 (ECO check),0,0 (detailed route),"26930 cells and macros, 59% of the core","closest-hit RTL; working checkout /work/main at 14 threads on cores 0-13, flow of b82a188 except scan_reorder.tcl as at adae1c2: synthesis 6 min (104,786 cells); floorplan 4 min (die 152.712 x 304.560 um); placement 48 min; tree 28 min (17,859 hold buffers, hold -27.0 ps FF, RSZ-0064); global route 49 min (no overflow, 958 mm; 2,219 hold buffers); detailed route 96 min (peak 46.96 GB); ECO check hold +6.80 / setup -6.74 ps; eco_setup.tcl 33 SLVT swaps to setup +1.04 ps; final 8 min; views 4 min; scan-flush-engine PASS; signoff run (not recorded): FAIL (equiv, rtl and gatesim on a scan-out port buffer that the tree stage's chain reorder moved with a logic load; clocks 79.2 ps clock pin slew at TT on 4 pins; slack, lvs, drc, routing PASS; size open, pending)"
hit-index-4 engine,dtf_engine,5_3_fillcell (hold ECO round not routed),117e278,-8.29 (ECO check),not read,+6.34 (ECO check),0,0 (detailed route),not recorded,"closest-hit RTL; working checkout at 14 threads on cores 0-13; tree stage onward with the flow of 8fd1780 (chain reorder fix, SLVT tree buffers, clock leaf split at 60 um): tree 16 min (7 leaf nets split; 17,587 hold buffers; hold -26.6 ps FF); global route 28 min (no overflow, 953.6 mm; 1,508 hold buffers); detailed route 103 min (0 violations, peak 46.48 GB); ECO check: 11 slew misses on scan-enable pins of layer unit 2 (to 327.1 ps against 320); round of 6 slew and 9 hold buffers not routed: out of memory at 49.0 GB (whole block rerouted, 8fd1780), stopped by hand at 46.7 GB (4638cd2), DRT-1231 at 8 threads (251b2cb) and again in its own routing session with pin access recomputed (b0b51d3, scripts run by hand, peak 43.3 GB); no final stage, views or sign-off"
hit-index-5 engine,dtf_engine,5_2_route (stopped in detailed route),117e278,not read,not read,not read,0,"3,512 after the first optimization pass",not recorded,"engine built again from an empty build folder at d022f53 (machine replaced; hit-index-4's databases lost) at 14 threads on cores 0-13, 2.00 GHz host: synthesis 6 min (104,786 cells); floorplan 4 min; placement 54 min (global placement 42 min); tree 34 min (7 leaf nets split; 17,587 hold buffers); global route 46 min (no overflow, 953,642 um; 1,508 hold buffers); detailed route first pass 53 min (31,864 violations), first optimization pass 34 min (3,512): every figure equal to hit-index-4; second optimization pass stopped by hand at 80% (1,759 violations, 44.2 GB) at 04:04 UTC on 2026-12-29; the ECO round and the routing retries of d022f53 not run"
hit-index-6 engine,dtf_engine,5_4_eco (hold ECO round not routed),117e278,-8.29 (ECO check),not read,+6.34 (ECO check),0,"0 (detailed route); ECO attempts 2-4: 5,615 and more after the first optimization pass",not recorded,"engine built again from an empty build folder at 8fbd850 (new machine, AMD EPYC) at 14 threads on cores 0-13: global placement 33 min; tree 22 min (7 leaf nets split; 17,587 hold buffers); global route 38 min (no overflow, 953,642 um; 1,508 hold buffers); detailed route 117 min (0 violations, peak 46.9 GB): figures equal to hit-index-4; ECO check 1 equal (11 slew misses, one SLVT swap to 9; 15 cells, 29 nets); routing attempt 1 stopped on DRT-1231 at the scan-enable pin of entry 1 (as hit-index-4); attempt 2 (32 nets around that pin rerouted) passed that point and stopped in its 2nd optimization pass on DRT-1231 at g_layer[0] entry 60 low_n[0]/SI; attempt 3 at g_layer[1] square11[19]/D; attempt 4 stopped by hand at 02:41 UTC on 2026-12-30 in its 1st optimization pass, at the session's end; no final stage, views or sign-off"
hit-index-7 engine,dtf_engine,6_final (signed off: FAIL),117e278,+0.659 (sign-off),0,+10.0 (sign-off),0,"routing 7 corner spacing markers, drc 2 M3.S.6",46510 die,"hold ECO of 4b5cb3f on hit-index-6's routed engine, 14 threads on cores 0-13, 2026-12-30: round 1 (15 cells, 29 nets) routed with 131,292 nets held as special wiring in 3 min (violations 181, 26, 7, 3, 3, 0; 16.3 GB); ECO check 2 hold +10.02 ps, setup -8.29 ps, no slew miss; setup swap 32 cells, +0.66 ps; final and views 13 min; sign-off FAIL (routing: 7 corner spacing markers, each between a round net and a held net, none counted by the router; drc: 2 M3.S.6; record: old figures), open size and goals; 34.08 mW, clock latency 343.8 ps, skew 57 ps; logs lost with the build folder; top stopped by hand in its detailed route"
hit-index-8 engine,dtf_engine,5_2_route (stopped in detailed route),117e278,not read,not read,not read,0,"3,512 after the first optimization pass",not recorded,"engine built again from an empty build folder (/var/cache emptied again) by make engine-route at 14 threads on cores 0-13, Intel Xeon 2.00 GHz host, from 06:38 UTC on 2027-01-01: synthesis 5 min (104,786 cells), floorplan 4 min, global placement 48 min, tree 32 min (7 leaf nets split; 17,587 hold buffers), global route 49 min (953,642 um, no overflow; 1,508 hold buffers), detailed route pin access 9 min, first pass 58 min (31,864 violations), first optimization pass 87 min (3,512): every figure equal to hit-index-4 and hit-index-6; stopped by hand at the start of the second optimization pass at 11:49 UTC to end the session (peak 45.1 GB); the mended hold ECO (c603d77) run only on gcd (make eco-route-check: 346 held nets unchanged, 173 routed, 0 markers; 6 corner spacing markers with 4b5cb3f's scripts)"
