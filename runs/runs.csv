run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,commit
first RTL,placement,-99.2,-27043,-22.8,,,,uncommitted RTL before d2822eb
second RTL snapshot,placement,86.4,0,-41.0,0.31% of tiles (placer estimate),,6080,uncommitted RTL before d2822eb
final outline,synthesis,,,,,,5423,88f2658
final outline,global placement,,,,0.29% of tiles (placer estimate),,,88f2658
final outline,placement,46.6,0,-33.0,0 (global route trial),,5942,88f2658
ten paths,synthesis,,,,,,6312,a2ca176 with PATHS = 10 (before the hand-back fix of 0902ff2)
ten paths first stitching,placement,-664.9,-865.8,-73.7,0.37% of tiles (placer estimate),,,a2ca176 with PATHS = 10 (before the hand-back fix of 0902ff2)
ten paths,placement,56.7,0,-73.3,0.37% of tiles (placer estimate),,6904,a2ca176 with PATHS = 10 (before the hand-back fix of 0902ff2)
ten paths first tree,clock tree,-97.6,-102.5,-143.1,,,,a2ca176 with PATHS = 10 (before the hand-back fix of 0902ff2)
ten paths,clock tree,6.9,0,8.2,,,7519,a2ca176 with PATHS = 10 (before the hand-back fix of 0902ff2)
ten paths,global route,-0.9,-0.9,8.6,4 (sensor pin bars),,7538,a2ca176 with PATHS = 10 (before the hand-back fix of 0902ff2)
ten paths,detailed route,15.1,0,-14.9,0 (detailed route),2,7537,a2ca176 with PATHS = 10 (before the hand-back fix of 0902ff2)
frozen RTL hold margin 20 ps,clock tree,,,,,,,f25ebc1 (9733 hold buffers; not kept)
frozen RTL,clock tree,-3.8,,,,,7441,f25ebc1 (2964 hold buffers)
frozen RTL,global route,1.9,0,0.2,3 (sensor pin bars),,7466,c92b46f
frozen RTL,detailed route,-9.4,-21.8,-6.6,0 (detailed route),0,7466,c92b46f (signoff on 6_final; ECO stage failed)
packed arrays,synthesis,,,,,,5863,4db8326 (RTL match PASS on 1_synth.odb)
packed arrays,global route,,,,4 (sensor pin bars),,,4db8326 (2372 hold buffers at the tree; 123 at global route)
packed arrays,detailed route,16.9,0,-8.9,0 (detailed route),0,6943,4db8326 (release run; signoff on 6_final without ECO)
packed arrays,routed ECO,13.1,0,4.7,0 (detailed route),0,6947,ab9c42b (ECO on the 4db8326 route; SIGNOFF PASS)
sensor M7 pins,global route,13.1,0,,0,,,"4db8326 netlist with the sensor change (3,741 hold buffers at the tree; 216 at global route; runs/17_sensor_pins.rst)"
release 503298b,routed ECO,34.6,0,3.6,0,0,7036,"503298b (release run, 2 h 30 min; SIGNOFF FAIL on port skew 69.5 ps and an ECO name clash, renamed; runs/19_release_run.rst)"
port balance trial,global route,7.5,0,,0,,,"flow/hooks/port_balance.tcl on the 503298b placement (3,845 hold buffers at the tree; runs/19_release_run.rst)"
port balance through logic,global route,8.0,0,,0,,,"2d380d5 flow on the 503298b placement (172 leaf net buffers, 4,745 hold buffers at the tree, 103 at global route; runs/20_port_registers.rst)"
release 2d380d5,routed ECO,28.3,0,-1.7,0,0,7100,"2d380d5 (release run, 2 h 40 min; SIGNOFF FAIL on one FF hold endpoint and a stale pending row; port skew 38.6 ps; runs/21_release_run.rst)"
ECO margin 10 ps,routed ECO,32.3,0,-1.7,0,,,"c2cc7f9 ECO alone on the pre-ECO database of 2d380d5 (setup from the ECO's own report after routing, hold from signoff; 473 hold buffers; 8 slew pins over in signoff; runs/21_release_run.rst)"
release database,last hold stage,33.0,0,1.4,0,0,7101,"447a869 last hold stage on the routed database of 2d380d5, then final and make signoff: SIGNOFF PASS (5 hold buffers; port skew 38.5 ps; runs/21_release_run.rst)"
release 4763bff,last hold stage,,,,0,,,"4763bff clean-clone make signoff, stopped after 11,506 s: byte for byte the run of 2d380d5 through the routed ECO, then 44 of 404 new nets without a route guide in the last hold stage (runs/22_release_run.rst)"
last hold margin 10 ps,last hold stage,27.5,0,-0.9,0,0,7130,"aa37c24 last hold stage (10 ps, 404 hold buffers) on the routed ECO database of the 4763bff run, then final and make signoff: SIGNOFF FAIL on one FF hold endpoint (runs/22_release_run.rst)"
release 9fda2db,sign-off,33.0,0,1.4,0,0,7101,"9fda2db clean-clone make signoff SIGNOFF_ARGS=--record in one piece, 14,099 s at 8 threads: SIGNOFF PASS, own checks 0 of 6 failed; 5_route.odb and 6_final.odb byte for byte those of release 1.0 (runs/23_release_run.rst)"
last hold stage keeping wires,last hold stage,,,,,,,"beabea4 stage (10 ps, 111 hold buffers) on a copy of the routed database of the 4763bff run: stopped in the router's third pass on DRT-1231 after 2,288 s (runs/23_release_run.rst)"
ECO 1.1 attempt 1,ECO routed,29.7,0,2.4,,0,,"c62d455 release 1.1 ECO on a copy of release 1.0's routed database: resizer hold repair at 8 ps, 431 cells added, route 34 min 38 s; signoff FAIL on port_buffers, frozen (no exceptions listed yet) and goals (nets_rerouted 1,312) (runs/24_eco1.rst)"
ECO 1.1 attempt 2,ECO routed,29.8,0,3.5,,,,"c95f387 with endpoint hold buffers at 6 ps and cell padding: 373 cells added, route 33 min 28 s; signoff --only frozen,slack,electrical,goals: goals fail (hold, nets_rerouted 1,137) (runs/24_eco1.rst)"
ECO 1.1 attempt 4,ECO routed,28.3,0,1.0,,,,"cells on sites clear of kept wires, rules off in the route: 327 cells added, route 12 min 58 s; signoff --only: 23 slew pins over, hold and nets_rerouted 862 (runs/24_eco1.rst)"
ECO 1.1 attempt 5,ECO routed,30.3,0,6.0,,0,7145,"d7dee3b with a last hold stage: 409 cells added, routes 33 and 29 min; signoff FAIL on clocks (clock pin slew 77.5 ps at TT) and nets_rerouted 1,253 (runs/24_eco1.rst)"
ECO 1.1 attempt 7,ECO routed,25.5,0,1.7,,0,7147,"0335da2 rules off in both routes, clock leaf by nearest driver: 429 cells added, routes 12 and 11 min; signoff 28 passed, goals fail: hold_slack_ns +1.7 ps, nets_rerouted 1,017, both in signoff/pending; own checks 0 of 6 failed; readback PASS (runs/24_eco1.rst)"
ECO 1.1 attempt 8,ECO routed,25.2,0,0.9,,34,7149,"41dd72f each route with every other net held as a special net (eco/held_route.py): 458 cells added, routes 16 and 6 min, nets_rerouted 733; signoff FAIL on lvs (24 shorts), routing, drc and hold +0.9 ps, from held wires over new flops' M2 and the router's missing corner spacing to special shapes (runs/24_eco1.rst)"
ECO 1.1 attempt 9,ECO first route,,,,,,,"565214b held nets over new cells released ahead and drt::check_drc after each route: five attempts released up to 217 nets, violations at the ECO 136 to 38, stopped by hand; make builds attempt 7 again from d5f2d99 (runs/24_eco1.rst)"
ECO 1.1 attempt 10,ECO hold rounds,,,5.3,,,,"uncommitted, as b9b13c5 with the rounds' spacing rule on every layer: flow's own extraction +3.7 ps after round 1 and +5.3 ps after round 2, nets counted by eco/rerouted.py 850 and 1,062, routes 31 and 40 min; round 3 killed by the out-of-memory killer (runs/24_eco1.rst)"
ECO 1.1 attempt 11,ECO routed,27.9,0,5.1,,0,7147,"b9b13c5 one hold round, its nets at three times the spacing on M4 and above, release 1.0's wire record back on 273 unchanged nets: 429 cells added, 14 removed, 0 moved, nets_rerouted 748; signoff SIGNOFF PASS iosm_eco1, 29 passed; own checks 0 of 6 failed; readback PASS; this checkout's build, not a clean clone (runs/24_eco1.rst)"
release run of 38cc3a4 (release 1.0),signed off,33.0,0,1.4,0,0,7101,"38cc3a4 clean clone, make signoff SIGNOFF_ARGS=--record in one piece (5 h 18 min): 5_route.odb and 6_final.odb byte for byte release 1.0's; SIGNOFF PASS iosm, 27 passed; own checks 0 of 6 failed (runs/25_release_run.rst)"
release run of 38cc3a4 (release 1.1),signed off,27.9,0,5.1,0,0,7147,"38cc3a4 same run: ECO in 39 min, database byte for byte attempt 11's; 429 cells added, 14 removed, 0 moved, nets_rerouted 748; SIGNOFF PASS iosm_eco1, 28 passed (lock not applicable in the clone); own checks 0 of 6 failed; readback PASS; --release SIGNOFF PASS, 29 passed (runs/25_release_run.rst)"
release 1.2 trial t0 (release 1.1's tree settings),clock tree,,,,,,,"6761197 tree stage on a copy of the first release 1.2 placement: core_clk 451 to 566 ps at SS (skew 115) at placement estimates; 3,796 hold buffers (runs/26_r12_respin.rst)"
release 1.2 trial t6,clock tree,,,,,,,"6761197 gates split at 80 um, no dummy loads, trim with lifts, delay cells for hold: core_clk 384 to 425 ps at SS (skew 41) at placement estimates; 1,146 hold buffers (runs/26_r12_respin.rst)"
release 1.2 attempt 1,global route,,,,0,,,"6761197 make r12-final from synthesis: core_clk 389 to 461 ps (skew 72) at placement estimates; 1,310 + 164 hold buffers; detailed route stopped by hand after 25 min for memory (runs/26_r12_respin.rst)"
release 1.2 attempt 2,detailed route,-4.4,,-21.9,0,0,6862,"673e861 from attempt 1's placement, BUFx4 and BUFx6f tree: core_clk 399 to 524 ps at SS (skew 125) extracted, 50 ps at placement estimates; 49,035 cells without 490 spares, 2,085 hold buffers; stopped before its hold rounds; figures from the flow's extraction, not signoff (runs/26_r12_respin.rst)"
release 1.2 trial ta (trim hook before global route),global route,,,,,,,"uncommitted, 673e861 with the trim run again on a first global route: 456.8 to 566.9 ps at SS (110.1) on global routes, best round 455.3 to 513.4 ps (58.1) in 57 rounds of about 30 s; stopped by hand (runs/26_r12_respin.rst)"
release 1.2 trial tb (root BUFx12),global route,,,,,,,"uncommitted, root_buf BUFx12 and sink buffer BUFx4: 391.5 to 468.9 ps at SS (77.4) after the trim at placement estimates, 83.2 ps on global routes and 82.1 after the trim there; not taken (runs/26_r12_respin.rst)"
release 1.2 trial tj (trim in its own session),global route,,,,0,,,"flow of c52fd50 before its commit: trim on global routes 110.1 to 62.4 ps at SS (456.8 to 519.2 ps); global route stage 59 hold buffers (672 in attempt 2), 2 setup endpoints resized; 892 s (runs/26_r12_respin.rst)"
release 1.2 trial hp (hold round with output ports),ECO hold rounds,,,6.0,,,,"flow of c52fd50 before its commit, on attempt 2's routed database: 323 output ports and 21 register pins buffered, 555 nets to route, worst hold +6.0 ps on estimates for the new nets; not routed (runs/26_r12_respin.rst)"
release 1.2 attempt 3 (release run of c52fd50),sign-off,47.6,0,-6.5,0,0,6826,"c52fd50 clean clone, make signoff SIGNOFF_ARGS=--record in one piece (3 h 13 min): SIGNOFF FAIL iosm_r12, 25 passed, slack and goals failed on hold at SS (4 endpoints, worst -6.47 ps) and TT (-0.14 ps); std_cell_power_mw 12.79 (goal at most 13.21); core_clk skew 62.1 ps at SS (own check failed), 1 of 9 own checks failed; 48,473 cells, 1,517 hold buffers, 490 spares, chains 981 and 982 (runs/26_r12_respin.rst)"
release 1.2 trial hr (round with SRAM gate sizing on attempt 3),ECO hold rounds,47.6,0,4.6,,,,"flow of 2f8cfa5 with a 6 ps margin, one round on attempt 3's routed database in this checkout's build: two SRAM gates ICGx2 to ICGx3, 18 hold buffers, 38 nets routed; signoff --only slack,clocks,electrical,power,goals,routing: slack 33 of 33, hold +4.55 ps at FF (goal +4.7), core_clk skew 59 ps at SS (runs/26_r12_respin.rst)"
release 1.2 trial tn (fabric_clk trim),global route,,,,,,,"flow of 2f8cfa5 on attempt 3's tree database: fabric_clk 28.9 to 19.3 ps at SS on global routes, core_clk 62.4 ps; 58 hold buffers at global route (runs/26_r12_respin.rst)"
release 1.2 repaired RTL trial (flow of 2f8cfa5),global route,,,,0,,,"9fe78e1's RTL in this checkout's build: 46,706 cells in the synthesis report; core_clk 437.0 to 504.7 ps at SS on global routes, no trim round kept; 1,313 hold buffers at the tree stage and 1,247 at global route (636 endpoints, worst -44.0 ps) (runs/27_r12_repairs.rst)"
release 1.2 run of 4160f7d (repaired RTL),sign-off,57.9,0,8.0,0,0,7013,"4160f7d clean clone, make signoff SIGNOFF_ARGS=--record in one piece (3 h 2 min): SIGNOFF FAIL iosm_r12, 26 passed, goals failed on std_cell_power_mw 13.247 (at most 13.21); slack 33 of 33; own checks 3 of 9 failed: core_clk skew 103.1 ps at SS, 50,195 placed cells, 2,656 hold buffers; 490 spares, chains 983 and 984 (runs/27_r12_repairs.rst)"
release 1.2 tree trials tA and tB (flow of 7178ce9 with changes),global route,26.2,,,0,,,"repaired RTL, placement of the 4160f7d trial: bottom-up gate split (tA) 225 hold buffers at global route; with the longer lift (tB) 62, against 1,247; core_clk 437.7 to 497.5 ps at SS on global routes in tB (runs/28_r12_tree.rst)"
release 1.2 run of 648262c (tree fix),sign-off,48.6,0,7.6,0,0,6924,"648262c clean clone, make signoff SIGNOFF_ARGS=--record (2 h 2 min): SIGNOFF FAIL iosm_r12 on electrical alone, 6 pins of one net at 321.7 ps against 320 at FF; goals met, std_cell_power_mw 12.979; own checks 1 of 9 failed: core_clk skew 64.9 ps at SS; 48,995 placed cells, 1,460 hold buffers (runs/28_r12_tree.rst)"
release 1.2 slew round after the hold rounds (6635f1c),sign-off,48.6,0,7.6,0,0,6925,"restart in the clone of 648262c from the hold rounds' routed database: SIGNOFF PASS iosm_r12, 27 passed; worst slew 287.0 ps at SS; the flow's own report read -2.07 ps hold at SS where signoff read +9.5 ps; own checks 1 of 9 failed (core_clk skew 64.9 ps) (runs/28_r12_tree.rst)"
release 1.2 run of 69e2e3e (slew round ahead of the hold rounds),sign-off,48.6,0,8.1,0,0,6925,"stages to the filled database from the clean-clone run of 648262c, the rest from 69e2e3e in a clone of its own, make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS iosm_r12, 27 passed; std_cell_power_mw 12.979; own checks 8 of 9, core_clk skew 64.9 ps at SS over 60; 48,997 placed cells, 1,461 hold buffers (runs/28_r12_tree.rst)"
