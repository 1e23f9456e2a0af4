run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,note
synth1,2026-12-23,ae31f03,synthesis,,,,,,6739,one lane: 39231 logic cells above the 30000 bound
flow1,2026-12-23,56cf2f2,route,23.7,0,5.3,30,0,8140,first GDS; IR 2.9% in the flow's analysis
signoff1,2026-12-23,56cf2f2,sign-off,31.3,0,4.9,,8951,8140,FAIL: port skew, IR 3.3%, V6 spacing, port buffers, crossing entry
flow2,2026-12-23,6bfaa18,route,34.6,0,8.0,,0,,reference run of the flow with port buffers
signoff2,2026-12-23,6bfaa18,sign-off,43.3,0,7.9,,,,"clocks, electrical, slack pass; port skew 31.3 ps, write_pointer still worst"
flow3,2026-12-23,6bfaa18,route,21.6,0,7.9,,0,8202,"trial grid: M5/M6 mesh over the 32x46, 98 nm cut pitch in the core stacks"
signoff3,2026-12-23,6bfaa18,sign-off,,,,,,8202,"ir passes at 0.59%/0.86%; mesh set aside, straps below M8 break the grid plan and floorplan check"
flow4,2026-12-23,8f65a27,route,15.5,0,10.7,37,0,8308,"M8 straps and stacks over the 32x46; port clock balance and hold ECO on extracted wires"
signoff4,2026-12-23,8f65a27,sign-off,27.3,0,9.7,,0,8308,"ir 0.84%/0.98%, drc, clocks (port skew 28.6 ps), electrical, slack, routing pass"
rtl_freeze,2026-12-23,4d27a5b,synthesis,,,,,,6692,RTL frozen; outline 230.04 x 153.36 um at 53%
signoff5,2026-12-23,cb27315,sign-off,32.0,0,11.5,,0,8280,FAIL on mutants only (25 of 30); every other check and every own check passes
mutants12,2026-12-23,2a84d82,sign-off,,,,,,,"mutants check alone at patience 12: 25 of 30 caught; the survivors' proofs stop at their fixed 20 s CPU limit"
signoff6,2026-12-23,e192c4d,sign-off,32.0,0,11.5,,0,8280,"OPEN on mutants only (25 of 30, pending); clean-checkout make signoff in 2,029 s, every own check passes"
release1,2026-12-23,d333e04,sign-off,32.0,0,11.5,,0,8280,"release 1.0: make signoff OPEN (mutants only), make views passes, --release FAIL on mutants; 4,632 s"
mutants13,2026-12-23,bae10cb,sign-off,,,,,,,"mutants check alone tried again (1.6d, patience 12, idle machine, -j 4): 25 of 30, survivors and proof stops as in mutants12"
whole2,2026-12-23,fad2f54,sign-off,32.0,0,11.5,,0,8280,"clean-checkout make signoff on the release 1.0 design and bench: OPEN on mutants only, same layout (DEF 5fd8ae98710f8df5), 2,158 s"
function7,2026-12-23,be1ceff,sign-off,,,,,,,"function checks alone with the extended reset sweeps: bench, coverage 97.1/93.4 pass, mutants 25 of 30 as before"
signoff7,2026-12-23,9e35b1d,sign-off,32.0,0,11.5,,0,8280,"whole run with the extended reset sweeps: OPEN on mutants only, every own check and make views pass; 3,962 s"
mutants14,2026-12-23,e25edd5,sign-off,,,,,,,"mutants check alone tried again (1.6d unchanged, patience 12, -j 4): 25 of 30 as before; make check-gate-hold (c3d7e16) proves survivor 26 harmless in 6 s, make check-window-taps (e2307cb) survivor 9 in 8 s and make check-delay-writes (cf1c107) survivor 25 in 2 min"
eco1,2026-12-24,c3075ff,sign-off,31.9,0,9.4,,0,8371,"whole run on the release 1.1 ECO layout: 27 passed, mutants 25 of 30 as release 1.0 (FAIL for want of the new configuration's pending row, added after); frozen 717 cells added, 0 moved or removed, 504 nets rerouted; own checks pass"
release1_1,2026-12-24,1adda59,sign-off,31.9,0,9.4,,0,8371,"release 1.1 from a clean checkout: make signoff OPEN on mutants only with every own check passing (3,025 s), make views (1,308 s), --release FAIL on mutants alone with record 18 of 18 (1,819 s); layouts equal to release1 and eco1"
eco1_drc,2026-12-24,97fba45,sign-off,,,,,0,8371,"DRC of the windows that the ECO touched: 25 seeded runs and the whole run, all clean, cover 153 of 154; window 21,5 drawn by no seed of 1 to 133, make eco1-window-drc finds the same markers as release 1.0 there"
eco2,2026-12-24,b7ac882,sign-off,31.9,0,9.4,,0,8371,"whole run on the release 1.2 metal-only layout: 27 passed, mutants 25 of 30 with the survivors of 1.0 and 1.1 (FAIL until the new configuration's pending row); frozen with base layers and M5 to M9, V4 to V8 held: 0 cells added, removed, resized or moved, 29 nets rerouted; lock at the root passes; own checks pass; DRC seeds 39 and 84 and the whole run cover all 13 touched windows"
release1_2,2026-12-24,3f530ef,sign-off,31.9,0,9.4,,0,8371,"release 1.2 from a clean checkout: make signoff OPEN on mutants only, lock PASS at the root, every own check passing (2,589 s), make views (946 s), --release FAIL on mutants alone with record 18 of 18 (1,484 s), make eco2-drc covers all 13 touched windows; layouts equal to release1, release1_1 and eco2"
eco3,2026-12-24,ae36c64,sign-off,17.6,0,14.4,,0,8355,"whole run on the release 1.3 power recovery in the working tree: 27 passed, mutants 25 of 30 with the survivors of 1.0 to 1.2 (FAIL until the new configuration's pending row); 16,830 cells swapped and 655 downsized, frozen with logic, clock tree and placement held and M5 to M9, V4 to V8 unchanged: 0 cells added, removed or moved, 17,366 resized, 952 nets rerouted; full load 18.99 mW at TT against 19.60"
ci13,2026-12-24,ba4a2e3,continuous integration,,,,,,,"clean clone with an empty HOME: 12 steps passed, 0 failed, 1,236 s of steps, 20.6 minutes in all, release 1.3 built with its frozen, equivalence and crossing checks"
release1_3,2026-12-24,f556dee,sign-off,17.6,0,14.4,,0,8355,"release 1.3 from a clean checkout: make signoff OPEN on mutants only, lock PASS at the root for all four configurations, every own check passing (2,738 s), make views naming the clean commit (1,296 s), record equal to the committed one, --release FAIL on mutants alone with record 18 of 18 (2,152 s); layout equal to eco3 (DEF b8c35513f148cb29)"
mutants15,2026-12-24,90c4cda,sign-off,,,,,,,"mutants check alone tried again on release 1.0 (1.6d unchanged, -j 4): 25 of 30 with the same survivors, 494 s"
eco3_drc,2026-12-24,6cc225b,sign-off,,,,,0,8355,"DRC of release 1.3: sign-off DRC with seeds 39 and 84 passes; the flow's deck over the whole die of releases 1.2 and 1.3 finds no implant marker and fails on 28 new M4.S.5 and 2 new M4.S.3 markers (stock classes, M4 changed only on rerouted nets), 307,931 markers before and 307,919 after"
eco1_drc2,2026-12-24,ded1e49,sign-off,,,,,0,8371,"second retry of the eco-windows row: draws of seeds 201 to 240 read with a window reader that no longer names a neighbour at the die's edges; seed 235 draws window 21,5 and passes sign-off DRC, so all 154 windows that release 1.1 touched are checked and the row is closed"
ci15,2026-12-25,4511d9b,continuous integration,,,,,,,"clean clone with an empty HOME and an empty build folder, no other run on the machine: 12 steps passed, 0 failed, 1,315 s (21.9 minutes)"
mutants16,2026-12-25,fd9ac8e,sign-off,,,,,,,"mutants check alone tried again on releases 1.1 and 1.2 in their trees (1.6d unchanged, -j 4 each, side by side): 25 of 30 in both with survivors 2, 4, 9, 25 and 26, 441 s each"
eco3_drc_trace,2026-12-25,c46d2f5,sign-off,,,,,,,"release 1.3's 30 new M4 markers of the whole-die comparison traced to their nets: at each of 15 places a rerouted net's new patch, pad or wire end faces an unchanged shape; the trace fails on a marker where no wire lies and on the wrong GDS"
grade1,2026-12-25,451e3fc,sign-off,14.2,0,10.1,,0,8548,"1.2 GHz grade, first whole run: 27 passed, mutants failed at 25 of 30 (row added after), frozen against release 1.3 passes; views' breakdown 22.01 mW full load, 337 uW leakage at SS"
mutants17,2026-12-25,a06942c,sign-off,,,,,,,"mutants check alone tried again on releases 1.0, 1.1 and 1.2 (1.6d, -j 3 each, one after the other beside other runs): 25 of 30 in each with survivors 2, 4, 9, 25 and 26 and control survivor 110; 582, 556 and 505 s"
release2_0,2026-12-25,0ecdda5,sign-off,14.2,0,10.1,,0,8548,"release 2.0 from a clean checkout: make signoff 5,919 s, both products SIGNOFF OPEN on mutants alone, releases 1.0 to 1.3 and the grade's DEF equal to their records, lock PASS for all five configurations; views 3,218 s name 0ecdda5 (grade 22.01 mW, 337 uW within limits); record equal; release run on the grade SIGNOFF FAIL on mutants alone, record 18 of 18"
grade_drc,2026-12-25,0ecdda5,sign-off,,,,,,,"flow's deck over the whole die of the grade before and after its recovery (140 tile runs, 8,844 s at 4 jobs): FAIL on 46 new markers of stock M4 classes (M4.S.5 44, M4.S.3 1, M4.S.4 1), total down 34, no implant marker; the trace stops since the report lists 40 of 44 places"
ci16,2026-12-25,b3f953e,continuous integration,,,,,,,"clean clone with an empty HOME and an empty build folder, with the views of release2_0 and the grade's DRC comparison running beside it: 11 steps passed, 0 failed, 1,504 s (25.1 minutes), the grade step 251 s"
compact1,2026-12-25,84e28b7,sign-off,38.6,0,11.7,0,0,8626,"compact derivative, first plan with the south row flipped: routed clean; clock 77 to 372 ps, port skew 105.6 ps and 6 slew pins fail sign-off (run stopped at 755 s); spares reach 29.9 um at placement"
compact2,2026-12-25,84e28b7,route,-50.0,-116.3,11.3,0,0,8876,"spare groups after the repair (56, 17.6 um); history branch up to 100 ps late behind macro clock stubs, 9,382 hold buffers, ingress 50 ps short"
compact3,2026-12-25,84e28b7,sign-off,20.6,0,11.6,0,0,8547,"rows turned so clock pins face the band: clock 95 to 329 ps; recovery keeps 65 ps at 2,156 macro pins (+15.0 ps); sign-off fails one slew pin (hold6293, 328.7 ps) on a history write data net"
compact4,2026-12-25,84e28b7,route,13.6,0,11.6,0,0,8549,"drive repair after each hold repair: no slew pin over; routed ECO's port balance falls to +13.8 ps, under the recovery floor"
compact5,2026-12-25,84e28b7,route,19.3,0,11.6,0,0,8561,"setup repair in the routed ECO after the port balance: +19.3 ps, no slew pin over"
compact6,2026-12-25,ad950db,sign-off,19.6,0,7.7,0,0,8537,"M8 ties across the band, pins 0.6 um apart: SIGNOFF PASS with 27 checks (mutants 26 of 30), lock PASS, own checks PASS; full load 19.31 mW against the 19.01 mW target, leakage 280 uW; releases 1.0 to 1.3 and the grade keep their DEF hashes"
compact7,2026-12-25,3f79f8d,sign-off,19.5,0,10.0,0,0,8416,"SIGNOFF PASS with 27 checks, own checks and proofs PASS, releases keep their hashes; five attempts on full-load power, best 19.25 mW with hold repaired only after routing (kept), others 19.31 to 22.77 mW; target missed by 0.24 mW, pending row"
compact_proofs,2026-12-25,9f2249e,proof,,,,,,,"the compact wrapper of two 256x64 halves proved equal to one 256x128 with the memories, and the derivative RTL to release 1.2 with the wrapper a black box; both seen to fail on bad copies; run again in make signoff-compact from 7147144"
mutants18,2026-12-25,fc715a8,sign-off,,,,,,,"mutants check alone tried again on releases 1.0, 1.1 and 1.2 (1.6d, -j 2 each, side by side beside the derivative's DRC comparison): 25 of 30 in each with the same survivors 2, 4, 9, 25 and 26"
compact_drc,2026-12-25,3f79f8d,sign-off,,,,,,,"flow's deck over the whole die of compact7 before and after its recovery (108 tiles, 3,059 s at 9 jobs): FAIL on 24 new markers of stock M4 classes (M4.S.5 18, M4.S.3 5, M4.S.4 1), none on an implant layer; all 13 places traced to rerouted nets"
ci17,2026-12-25,35a4c55,continuous integration,,,,,,,"clean clone with an empty HOME and an empty build folder, nothing else on the machine: 9 steps passed, 0 failed, 434 s (7.2 minutes), the derivative through placement 184 s"
mutants19,2026-12-25,89cc1f5,sign-off,,,,,,,"mutants check alone tried again on releases 1.0, 1.1 and 1.2 (1.6d, -j 2 each, side by side beside the release 3.0 build): 25 of 30 in each with the same survivors 2, 4, 9, 25 and 26, control 19 of 20 (survivor 110)"
release3_0,2026-12-25,34bad06,sign-off,19.5,0,10.0,,0,8416,"release 3.0 from a clean checkout: make signoff 8,455 s, the derivative SIGNOFF PASS (27 checks), release 1.3 and the grade SIGNOFF OPEN on mutants alone, releases 1.0 to 1.3 and the grade DEF equal to their records and the derivative equal to compact7 (dd7b098efd7aee53), lock PASS for all six configurations, every own check passes; views 4,790 s name 34bad06, exit 2 on the derivative power breakdown alone (19.25 mW over 19.01); record adds the derivative rows; release run on the derivative SIGNOFF PASS, 28 checks with record 18 of 18, 1,620 s"
ci18,2026-12-25,7f6863f,continuous integration,,,,,,,"clean clone of the release 3.0 documents commit with an empty HOME and an empty build folder, nothing else on the machine but two lock checks of a few seconds: 9 steps passed, 0 failed, 516 s (8.6 minutes), the derivative through placement 216 s"
mutants20,2026-12-25,fe8a437,sign-off,,,,,,,"mutants check alone tried again on releases 1.0, 1.1 and 1.2 (1.6d unchanged, -j 4 each; release 1.0 beside ci19, then 1.1 and 1.2 side by side in their trees): 25 of 30 in each with the same survivors 2, 4, 9, 25 and 26, control survivor 110; 726, 691 and 704 s"
ci19,2026-12-25,fe8a437,continuous integration,,,,,,,"clean clone of the interface and integration document corrections with an empty HOME and an empty build folder, beside the mutants20 run (-j 4): 9 steps passed, 0 failed, 976 s (16.3 minutes)"
