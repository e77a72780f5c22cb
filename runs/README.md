# Runs

These are the runs of the Zapateado-ZCE flow, each with the record that describes it. Timing is at the slow corner, in ps, with ideal clocks and placement parasitics unless the stage says otherwise. Area is the design area that OpenROAD reports, macros included.

| run | commit | stage reached | WNS (ps) | TNS (ps) | hold (ps) | overflow | DRC | area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|
| synthesis, 16 banks | d72e2a9 | synthesis | | | | | | 12,897 cells only | [First synthesis and the bank count](r01_synthesis.rst) |
| synthesis, 12 banks | d72e2a9 | synthesis | | | | | | 11,708 cells only | [First synthesis and the bank count](r01_synthesis.rst) |
| place 1 | 368247f | global route | -139.5 | -642.2 | not timed | 0 | not run | 40,205 | [First placements](r02_placement.rst) |
| place 2 | 368247f | placement | +1.2 | 0.0 | not timed | not run | not run | 40,316 | [First placements](r02_placement.rst) |
| place 3 | 6f916ce | global route | -0.27 | -0.27 | not timed | 0 | not run | 40,749 | [Placement of the current RTL](r03_placement.rst) |
| cts 1 | 5dfc677 on place 3 | clock tree | -58.1 | -1,376.7 | -7,422.0 (603 endpoints) | not run | not run | not recorded | [First clock trees](r04_clock_tree.rst) |
| cts 2 | 6f916ce RTL, tree stage before its hold buffer limit | clock tree | -58.1 | -1,376.7 | -62.4 (584 endpoints) | not run | not run | not recorded | [Clock tree and global route of run 3](r05_clock_tree_route.rst) |
| groute 2 | same database, derating 0.15 | global route | -492.7 | -34,653.0 | -76.0 | 0 | not run | not recorded | [Clock tree and global route of run 3](r05_clock_tree_route.rst) |
| route 2 | same database | detailed route, stopped at 80% of the first iteration | | | | | 55,253 | not recorded | [Clock tree and global route of run 3](r05_clock_tree_route.rst) |
| place 4 | 3f144fe, spread bank row (off the main line) | floorplan and power grid, legalization failed | | | | | | | [Clock tree and global route of run 3](r05_clock_tree_route.rst) |
| run 6 place | b581aec, wide channels, power grid before e2a0939 | global route | +2.47 | 0.0 | not timed | 0 | not run | 40,679 | [Wide pin channels, detailed route of run 5 and a first DRC](r06_channels_drc.rst) |
| run 6 cts | same database | clock tree | -44.9 | -1,227.7 | +3.7 | not run | not run | not recorded | [Wide pin channels, detailed route of run 5 and a first DRC](r06_channels_drc.rst) |
| run 6 groute | same database, derating 0.15 | global route | -537.9 | -107,630.9 | -12.6 | 0 | not run | not recorded | [Wide pin channels, detailed route of run 5 and a first DRC](r06_channels_drc.rst) |
| run 6 groute b | same database, M2 0.5, M3 0.4 | global route | -251.4 | -30,597.6 | -13.7 | 0 | not run | not recorded | [Wide pin channels, detailed route of run 5 and a first DRC](r06_channels_drc.rst) |
| run 5 route | run 5 global route, 11 threads | detailed route, stopped at 40% of the second iteration | | | | | 85,191 after the first iteration | not recorded | [Wide pin channels, detailed route of run 5 and a first DRC](r06_channels_drc.rst) |
| run 5 DRC | run 5 global route streamed before routing | `signoff --only drc` | | | | | V8.S.1-2: 861 | | [Wide pin channels, detailed route of run 5 and a first DRC](r06_channels_drc.rst) |
| run 7 place | 4fbefb4, port buffers, macro stacks to M7 | global route | +1.29 | 0.0 | not timed | 0 | not run | 40,810 | [Wide pin channels, detailed route of run 5 and a first DRC](r06_channels_drc.rst) |
| run 7 cts | same database | clock tree | -39.6 | -118.5 | +1.7 | not run | not run | not recorded | [Wide pin channels, detailed route of run 5 and a first DRC](r06_channels_drc.rst) |
| run 7 groute | same database, M2 0.5, M3 0.4 | global route | -320.6 | -52,097.0 | -5.4 | 0 | not run | not recorded | [Wide pin channels, detailed route of run 5 and a first DRC](r06_channels_drc.rst) |
| run 8 place | 19015b3, frozen RTL | global route | -0.47 | -0.47 | not timed | 0 | not run | 40,849 | [Register access change, repair after global route and the run 7 route](r07_route_signoff.rst) |
| run 8 cts | same database | clock tree | -44.3 | -438.5 | +1.4 | not run | not run | not recorded | [Register access change, repair after global route and the run 7 route](r07_route_signoff.rst) |
| run 8 groute | same database | global route | -491.6 | -98,752.8 | -30.1 | 0 | not run | not recorded | [Register access change, repair after global route and the run 7 route](r07_route_signoff.rst) |
| run 8 grepair | 7efd5cb repair stage | repair after global route | -60.2 | -4,956.5 | +8.5 | not run | not run | not recorded | [Register access change, repair after global route and the run 7 route](r07_route_signoff.rst) |
| run 7 route | 7_groute.odb, first iteration only | detailed route | | | | | 51,142 (router) | not recorded | [Register access change, repair after global route and the run 7 route](r07_route_signoff.rst) |
| run 7 sign-off | 4e5cc7a checkout, whole run | extracted, all corners and modes | -226.2 | -33,070 | -750.2 (shift) | | 22 rules, 1,546 LVS shorts | not recorded | [Register access change, repair after global route and the run 7 route](r07_route_signoff.rst) |
| run 9 place | 40c9324 clean checkout, density 0.50 and one site of padding | global route | +1.73 | 0.0 | not timed | 0 | not run | 41,380 | [Spread placement, shift-mode lite clock and the RTL proof](r08_spread_shift_proof.rst) |
| run 9 cts | same database | clock tree | -82.8 | -4,562.9 | +5.0 | not run | not run | not recorded | [Spread placement, shift-mode lite clock and the RTL proof](r08_spread_shift_proof.rst) |
| run 9 groute | same database | global route | -246.2 | -121,209.6 | -9.6 | 0 | not run | not recorded | [Spread placement, shift-mode lite clock and the RTL proof](r08_spread_shift_proof.rst) |
| run 9 grepair | cd4bc69 repair stage, one window and a full route after it | repair after global route | -397.2 | -82,180.3 | -4.0 | 0 | not run | not recorded | [Spread placement, shift-mode lite clock and the RTL proof](r08_spread_shift_proof.rst) |
| run 9 route | same database, first iteration only | detailed route | | | | | 50,168 (router) | not recorded | [Spread placement, shift-mode lite clock and the RTL proof](r08_spread_shift_proof.rst) |
| run 10 cts | 60b304a tree stage on the run 9 placement | clock tree | -76.2 | -743.7 | +5.0 | not run | not run | not recorded | [Spread placement, shift-mode lite clock and the RTL proof](r08_spread_shift_proof.rst) |
| run 10 groute | same database | global route | -283.2 | -151,044.0 | -9.8 | 0 | not run | not recorded | [Spread placement, shift-mode lite clock and the RTL proof](r08_spread_shift_proof.rst) |
| run 11 place | ba1afb7 clean checkout, synthesis that keeps register names | global route | +4.25 | 0.0 | not timed | 0 | not run | 41,014 | [Spread placement, shift-mode lite clock and the RTL proof](r08_spread_shift_proof.rst) |
| run 11 cts | same database | clock tree | -11.4 | -87.1 | +5.2 | not run | not run | not recorded | [Spread placement, shift-mode lite clock and the RTL proof](r08_spread_shift_proof.rst) |
| run 11 groute | same database | global route | -286.6 | -53,029.7 | -20.2 | 0 | not run | not recorded | [Spread placement, shift-mode lite clock and the RTL proof](r08_spread_shift_proof.rst) |
| run 11 grepair | ba1afb7 repair stage | repair after global route | -229.9 | -136,505.0 | -23.7 | 0 | not run | not recorded | [Whole sign-off from a clean checkout, scan order by clock group](r09_clean_signoff_scan_order.rst) |
| grepair trial 10% | run 11 global route, closing route with 10% critical nets, 4 threads | repair after global route | -205.6 | -86,298.4 | -4.4 | 0 | not run | not recorded | [Whole sign-off from a clean checkout, scan order by clock group](r09_clean_signoff_scan_order.rst) |
| grepair trial 30% | same, 30% critical nets | repair after global route | -172.4 | -50,300.0 | -19.6 | 0 | not run | not recorded | [Whole sign-off from a clean checkout, scan order by clock group](r09_clean_signoff_scan_order.rst) |
| run 13 place | 0ea03e9 clean checkout, `ZCE_DROUTE_END_ITER=0 make signoff` | global route | +4.25 | 0.0 | not timed | 0 | not run | not recorded | [Whole sign-off from a clean checkout, scan order by clock group](r09_clean_signoff_scan_order.rst) |
| run 13 cts | same checkout | clock tree | -11.5 | -87.9 | +5.2 | not run | not run | not recorded | [Whole sign-off from a clean checkout, scan order by clock group](r09_clean_signoff_scan_order.rst) |
| run 13 groute | same checkout | global route | -189.7 | -114,377.9 | -6.7 | 0 | not run | not recorded | [Whole sign-off from a clean checkout, scan order by clock group](r09_clean_signoff_scan_order.rst) |
| run 13 grepair | same checkout | repair after global route | -167.9 | -59,101.2 | -22.4 | 0 | not run | not recorded | [Whole sign-off from a clean checkout, scan order by clock group](r09_clean_signoff_scan_order.rst) |
| run 13 route | same checkout, first iteration only | detailed route | | | | | 49,793 (router) | not recorded | [Whole sign-off from a clean checkout, scan order by clock group](r09_clean_signoff_scan_order.rst) |
| run 13 sign-off | same checkout, whole run | extracted, all corners and modes | -124.3 | -27,180 | -44.6 (FF) | | 21 rule groups, 1,676 LVS shorts | cell area 18,368 | [Whole sign-off from a clean checkout, scan order by clock group](r09_clean_signoff_scan_order.rst) |
| run 14 place | c82f077 on run 13's power grid, 6 threads | global route | +1.46 | 0.0 | not timed | 0 | not run | not recorded | [Whole sign-off from a clean checkout, scan order by clock group](r09_clean_signoff_scan_order.rst) |
| run 14 cts | same database | clock tree | +1.1 | 0.0 | +4.5 | not run | not run | not recorded | [Whole sign-off from a clean checkout, scan order by clock group](r09_clean_signoff_scan_order.rst) |
| run 15 groute | c82f077 tree database of run 14, clock rule change of 3934564 applied by script | global route | -114.5 | -44,244.8 | -21.4 | 0 | not run | not recorded | [Repair on the final routes and the first whole detailed route](r10_whole_route.rst) |
| run 15 grepair | eade0f8 repair stage with its final round | repair after global route | -65.4 | -8,468.4 | -9.2 | not recorded | not run | not recorded | [Repair on the final routes and the first whole detailed route](r10_whole_route.rst) |
| run 15 route | same database, whole route at 14 threads | detailed route, cut off about 10 minutes in when its machine stopped | | | | | not reached | not recorded | [Repair on the final routes and the first whole detailed route](r10_whole_route.rst) |
| run 16 place | 097ce2b clean build, 8 threads | placement | +1.74 | 0.0 | not timed | not recorded | not run | not recorded | [First whole detailed route and its sign-off](r11_whole_route_signoff.rst) |
| run 16 cts | same build | clock tree | -5.0 | -26.9 | +8.1 | not run | not run | not recorded | [First whole detailed route and its sign-off](r11_whole_route_signoff.rst) |
| run 16 groute | same build | global route | -270.2 | -24,469.2 | -1.6 | 0 | not run | not recorded | [First whole detailed route and its sign-off](r11_whole_route_signoff.rst) |
| run 16 grepair | same build | repair after global route | -23.6 | -256.7 | +10.1 | not recorded | not run | not recorded | [First whole detailed route and its sign-off](r11_whole_route_signoff.rst) |
| run 16 route | same build, 14 threads | detailed route, whole, 29 iterations in 135.4 min | | | | | 0 (router) | | [First whole detailed route and its sign-off](r11_whole_route_signoff.rst) |
| run 16 sign-off | same build | extracted, all corners and modes | -7.2 | -14.7 | -21.0 (FF) | | 0 beyond stock rules, 0 LVS shorts | cell area 17,588.5 | [First whole detailed route and its sign-off](r11_whole_route_signoff.rst) |
| repair trials 1 to 4 | flow between c1f8556 and ed15a6d, run 16's routes, the wires of untouched nets kept | post-route repair, detailed route stopped in its first iteration | | | | | DRT-1231, or over 2.1 million at 30% | | [Post-route repair on run 16's routes](r12_post_route_repair.rst) |
| run 17 repair | ed15a6d on run 16's routes, 14 threads | post-route repair, every net routed again, 17 iterations in 117.0 min | -2.7 | | +2.7 (FF) | | 0 (router) | | [Post-route repair on run 16's routes](r12_post_route_repair.rst) |
| run 17 sign-off | ed15a6d, run 17's database | extracted, all corners and modes | -2.7 | -4.6 | +2.7 (FF) | | 57,944 routing markers, 6 DRC classes (patches lost) | cell area 17,805.9 | [Post-route repair on run 16's routes](r12_post_route_repair.rst) |
| run 18 repair a | 6254cc8 on run 16's routes, 14 threads | post-route repair with net splits, routed 112 min, then stopped: the 91 split nets had no global route | | | | | 1 (router) | | [Net splits in the post-route repair](r13_net_splits.rst) |
| run 18 repair | f11b9ed on run 16's routes, 14 threads | post-route repair with net splits, 53 iterations in 111.0 min | -82.1 | | -26.8 (FF) | | 1 (router) | | [Net splits in the post-route repair](r13_net_splits.rst) |
| run 18 sign-off | d3b0e8b tree, run 18's database | extracted, all corners and modes; routing, clock and record checks not ended when recorded | -82.1 | -22,070 | -26.8 (FF) | | DRC and LVS clean, 0 slew pins | | [Net splits in the post-route repair](r13_net_splits.rst) |
| tree trial 40 um | cfb96b9 tree stage on run 16's placement, 3 threads | clock tree | -6.6 | | +8.1 | | | | [Leaf buffers at the tree stage, the repair without clock splits, and a threshold-voltage touch-up](r14_leaf_buffers_vt_swap.rst) |
| tree trial 40 um groute | same database | global route | -257.4 | -146,214.6 | -42.3 | 0 | | | [Leaf buffers at the tree stage, the repair without clock splits, and a threshold-voltage touch-up](r14_leaf_buffers_vt_swap.rst) |
| tree trial 40 um grepair | same database | repair after global route; worst flop clock slew at TT 61.4 ps (estimate) | -38.5 | -94.3 | -9.3 | 0 | | | [Leaf buffers at the tree stage, the repair without clock splits, and a threshold-voltage touch-up](r14_leaf_buffers_vt_swap.rst) |
| tree trial 30 um | cfb96b9 with a 30 um reach, run 16's placement, 3 threads | clock tree | -8.7 | | +8.1 | | | | [Leaf buffers at the tree stage, the repair without clock splits, and a threshold-voltage touch-up](r14_leaf_buffers_vt_swap.rst) |
| tree trial 30 um groute | same database | global route | -180.8 | -49,322.9 | -9.4 | 0 | | | [Leaf buffers at the tree stage, the repair without clock splits, and a threshold-voltage touch-up](r14_leaf_buffers_vt_swap.rst) |
| run 19 repair | 9bfcba5 on run 16's routes, 12 threads | post-route repair without clock splits, 27 iterations in 133.9 min | -4.1 | | +4.5 (FF) | | 0 (router) | | [Leaf buffers at the tree stage, the repair without clock splits, and a threshold-voltage touch-up](r14_leaf_buffers_vt_swap.rst) |
| run 20 swap a | 7fcdd1a on run 19's database | threshold-voltage touch-up by repair_timing, 9 swaps; 35 nets lost their wires, sign-off stopped | +2.7 | | +4.5 (FF) | | | | [Leaf buffers at the tree stage, the repair without clock splits, and a threshold-voltage touch-up](r14_leaf_buffers_vt_swap.rst) |
| run 20 swap | 21bfa84 on run 19's database | threshold-voltage touch-up, 3 swaps, every wire kept | +2.7 | | +4.5 (FF) | | | | [Leaf buffers at the tree stage, the repair without clock splits, and a threshold-voltage touch-up](r14_leaf_buffers_vt_swap.rst) |
| run 20 sign-off | 21bfa84 tree, run 20's database | extracted, all corners and modes; only the clock slew at TT fails (118.5 ps on 12 pins) | +2.7 | 0 | +4.5 (FF) | | routing, DRC and LVS clean, 0 slew pins | | [Leaf buffers at the tree stage, the repair without clock splits, and a threshold-voltage touch-up](r14_leaf_buffers_vt_swap.rst) |
| CI test 16 | c89fa07 clean clone, 6 threads, beside run 16 | `.ci/run` to global placement, 10 of 10 checks pass in 23.6 min | | | | | | | [Repair on the final routes and the first whole detailed route](r10_whole_route.rst) |
| CI test 17 | 5633b91 clean clone, 4 threads at nice 10, beside run 16's route and sign-off | `.ci/run` to global placement, 10 of 10 checks pass in 47.2 min | | | | | | | [First whole detailed route and its sign-off](r11_whole_route_signoff.rst) |
| CI test 19 | 7a66bfe clean clone, 6 threads, beside run 17's scripts | `.ci/run` to global placement, 10 of 10 checks pass in 25.5 min | | | | | | | [Post-route repair on run 16's routes](r12_post_route_repair.rst) |
| CI test 20 | 567ddd7 clean clone, 6 threads, beside run 20's sign-off | `.ci/run` to global placement, 10 of 10 checks pass in 22.6 min | | | | | | | [Leaf buffers at the tree stage, the repair without clock splits, and a threshold-voltage touch-up](r14_leaf_buffers_vt_swap.rst) |
| run 21 place | 39f4f5b clean checkout, 8 threads | placement | +1.74 | 0.0 | not timed | not recorded | not run | not recorded | [Release run from a clean checkout](r15_release_run.rst) |
| run 21 cts | same checkout | clock tree, 38 leaf buffer copies and 4 moves | -6.6 | -22.8 | +8.1 | not run | not run | not recorded | [Release run from a clean checkout](r15_release_run.rst) |
| run 21 groute | same checkout | global route | -219.9 | -43,456.0 | -1.1 | 0 | not run | not recorded | [Release run from a clean checkout](r15_release_run.rst) |
| run 21 grepair | same checkout | repair after global route | -25.4 | -97.9 | +8.7 | 0 | not run | not recorded | [Release run from a clean checkout](r15_release_run.rst) |
| run 21 route | same checkout, 14 threads | first detailed route, its first iteration only | | | | | 39,422 (router) | | [Release run from a clean checkout](r15_release_run.rst) |
| run 21 eco | same checkout, 14 threads | post-route repair, whole detailed route of 109,497 nets in 102.1 min | +1.1 | | +3.6 (FF) | | 0 (router) | | [Release run from a clean checkout](r15_release_run.rst) |
| run 21 swap | same checkout | threshold-voltage touch-up, 1 swap | +2.9 | | +3.6 (FF) | | | | [Release run from a clean checkout](r15_release_run.rst) |
| swap self-test | 05fec83 on run 20's database | `make swap-selftest`, each of three faults stops the touch-up | | | | | | | [Release run from a clean checkout](r15_release_run.rst) |
| CI test 21 | 05fec83 clean clone, 6 threads, beside run 21's placement | `.ci/run` to global placement, 10 of 10 checks pass in 19.6 min | | | | | | | [Release run from a clean checkout](r15_release_run.rst) |
| run 21 sign-off | 4d7043e on run 21's build | extracted, all corners and modes, `--record`; slack and electrical fail, clock slew at TT passes (57.2 ps) | -15.4 | -92.9 | -12.1 (shift, SS) | | routing, DRC and LVS clean, 1 slew pin | cell area 17,936 | [Release run from a clean checkout](r15_release_run.rst) |
| run 21 swap b | fcd3daa on run 21's repaired database, scratch folder | touch-up that reads the parasitics first, 6 setup swaps and 1 slew swap; not finished or signed off | +2.9 | | +2.9 (FF) | | | | [Release run from a clean checkout](r15_release_run.rst) |
| CI test 22 | bf60f20 clean clone, 6 threads | `.ci/run` to global placement, 10 of 10 checks pass in 18.0 min | | | | | | | [Release run from a clean checkout](r15_release_run.rst) |
| run 22 place | 4626854 clean checkout, 8 threads | placement | +1.74 | 0.0 | not timed | not recorded | not run | not recorded | [Both modes in the post-route repair](r16_two_mode_repair.rst) |
| run 22 cts | same checkout | clock tree, 3,076 hold buffers | -6.6 | -22.3 | +8.1 | not run | not run | not recorded | [Both modes in the post-route repair](r16_two_mode_repair.rst) |
| run 22 groute a | same checkout | global route, stopped after 10 congestion iterations | | | | 68 (M6) | not run | not recorded | [Both modes in the post-route repair](r16_two_mode_repair.rst) |
| run 22 groute b | eb71124 fast-forward of the same build, M6 at 0.15 | global route, no overflow after 30 of 50 iterations | -291.6 | -133,490.2 | -57.4 | 0 | not run | not recorded | [Both modes in the post-route repair](r16_two_mode_repair.rst) |
| run 22 grepair a | eb71124, same build | repair stage in one session; stopped after 111 min, its final round's repair_design not through its first pass after 50 min | -264.8 (after its full route) | | | 0 | not run | not recorded | [Both modes in the post-route repair](r16_two_mode_repair.rst) |
| run 22 groute | d9c94a0 settings (M6 at 0.10) with 10 iterations, 6 threads, on run 22's tree | global route, no overflow after 18 iterations in 7.1 min | -382.4 | -164,431.5 | -1.7 | 0 | not run | not recorded | [Both modes in the post-route repair](r16_two_mode_repair.rst) |
| run 22 grepair | d9c94a0, two sessions, 8 threads | repair stage: first window and full route (32 iterations), then the final round in a new session (9.0 min) | -53.8 | -2,009.8 | -4.8 | 0 | not run | not recorded | [Both modes in the post-route repair](r16_two_mode_repair.rst) |
| run 22 route | d9c94a0, same build, 14 threads | first detailed route, its first iteration only | | | | | 40,935 (router) | | [Both modes in the post-route repair](r16_two_mode_repair.rst) |
| run 22 eco | d9c94a0, same build, 14 threads | post-route repair in func and shift: repairs done (setup -4.3 at SS, hold +10.0 in every scene, 5,244 hold buffers); the detailed route did not end within the session | -4.3 (before the route) | | +10.0 (before the route) | | | | [Both modes in the post-route repair](r16_two_mode_repair.rst) |
| CI test 23 | eb71124 clean clone, 6 threads at nice 5, beside run 22's repair stage | `.ci/run` to global placement, 10 of 10 checks pass in 27.8 min | | | | | | | [Both modes in the post-route repair](r16_two_mode_repair.rst) |
| CI test 24 | 62889d6 clean clone, 4 threads at nice 19, beside run 22's first detailed route and post-route repair | `.ci/run` to global placement, 10 of 10 checks pass in 61 min | | | | | | | [Both modes in the post-route repair](r16_two_mode_repair.rst) |
