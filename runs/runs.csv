run,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,die_area_um2,placed_area_um2,notes
sram-pin-access,sch_channel,global route,0.0,0.0,15.0,,,,,detailed route stopped at DRT-0073: 65 SRAM pins off the M4 tracks; slacks are the global-route estimate at the repair period
port-buffers,sch_channel,final + GDS,0.0,0.0,7.6,3,0,7569.5,4012.0,flow SS setup 51.5 and FF hold 7.6; sign-off quick failed electrical (port_buffers on 25 ports)
clock-balance-before,sch_top,final + GDS,0.0,0.0,11.6,,0,57853.4,38471.2,cfg_clk tree 150 to 158 ps against 342 ps on clk; 1065 hold buffers at the tree stage
ingress-clock-match-before,sch_ingress,final + GDS,,,,,0,6613.5,,ingress registers 21 ps after the channel's without the port driver (201.8 against 180.6 ps at SS)
all-levels,sch_channel,final + GDS,0.0,0.0,13.2,3,0,7614.3,4083.5,SS setup 26.2 (12.1 at 880 MHz); sign-off quick setup 26.7 and hold 13.5
all-levels,sch_ingress,final + GDS,0.0,0.0,10.6,0,0,6613.5,3489.5,SS setup 39.4 (29.4 at 880 MHz); sign-off quick setup 53.4 and hold 6.6; tree within 2.7 ps of the channel's
all-levels,sch_top,final + GDS,0.0,0.0,9.6,1,0,57853.4,38369.2,SS setup 60.1 (20.0 at 880 MHz); partition registers within -5 and +14 ps of the top's at SS
buffer-strip-taps-before,sch_channel,detailed placement,,,,,,6996.5,,DPL-0033: 14 fixed taps of the column at x 50.976 under the SRAM buffer strip after synthesis gave 21814 cells
buffer-strip-taps,sch_channel,final + GDS,0.0,0.0,13.8,,0,6996.5,3711.9,strip cut around the tap column; flow SS setup 12.7 and FF hold 13.8
first-signoff-first,sch_channel,sign-off,0.0,0.0,13.1,,0,6996.5,3592.5,FAIL: structure (cfg_wm_*[5] unread) and record; bench did not build; setup 21.2
first-signoff-first,sch_ingress,sign-off,0.0,0.0,13.8,,0,6592.5,2699.5,FAIL: structure (16 req_addr bits unread) and record; bench did not build; setup 35.0
first-signoff-first,sch_top,sign-off,,,,,0,54369.2,,FAIL: no typical view of either partition stopped every check that reads Liberty; mutants 80%; goal 25.59 columns
first-signoff-last,sch_channel,sign-off,0.0,0.0,8.6,,0,7192.5,3699.5,FAIL only on a stale pending row (mutants passed); setup 29.7; 17:13 and 4.3 GB; the run before on older RTL failed mutants at 83%
first-signoff-last,sch_ingress,sign-off,0.0,0.0,13.8,1,0,6592.5,2699.5,PASS; setup 35.0; 14:01 and 3.2 GB
first-signoff-last,sch_top,sign-off,0.0,0.0,11.0,2,0,55361.1,1125.7,FAIL: structure and crossings (fixed in the configuration after the run) and levels; setup 102.9; 28:44 and 6.8 GB
flat-timing,sch_top,flat timing,0.0,0.0,5.1,,,,,setup at SS 76.4 (u_ingress) and hold at FF 5.1 (scan_in[20] to u_perf.accepted[6]) in func; shift 460.4 and 14.4
final-signoff,sch_channel,sign-off,0.0,0.0,8.6,,0,7192.5,3699.5,PASS at 006a6d8; setup 29.7 (shift 4363); IR 1.29%; mutants 27 of 30; 15:26 and 4.3 GB
final-signoff,sch_ingress,sign-off,0.0,0.0,10.7,,0,6592.5,2696.8,PASS at 1c8f870 on the RTL and layout of 006a6d8; setup 48.4; IR 0.45%; 13:37 and 3.1 GB
final-signoff,sch_top,sign-off,0.0,0.0,11.0,,0,55361.1,1125.7,PASS at 006a6d8 with both partitions' passing runs; setup 102.9 (shift 460.4); IR 0.60%; mutants 27 of 30; 19:00 and 6.9 GB
flat-timing-final,sch_top,flat timing,0.0,0.0,8.6,,,,,all levels from the passing sign-off runs at 006a6d8 (1c8f870 for sch_ingress); func setup at SS 73.8 (u_channel*) and hold at FF 8.6 (u_refresh.forced[11] to owed[14]); shift 460.4 and 8.6
clock-tree,sch_top,clock tree check,,,,,,,,PASS at SS and FF; ingress 7.7 ps after the channel alone (limit 8); partitions -4.0 to +15.2 ps against the top's clk registers and cfg_clk -4.4 ps at SS (limit 30)
eco-880-round-1,sch_channel,ECO round 1 + GDS,0.0,0.0,16.6,,0,7192.5,,flow extraction at 1136.36 ps: setup 11.3 and hold 8.5 to 16.6; 307 added and 49 resized of 25318 (1.41%)
eco-880-round-1,sch_ingress,ECO round 1 + GDS,0.0,0.0,15.5,,0,6592.5,,flow extraction at 1136.36 ps: setup 18.7 and hold 12.7 to 15.5; 294 added and 29 resized of 17613 (1.83%)
eco-880-round-1,sch_top,ECO round 1 + GDS,0.0,0.0,20.1,,0,55361.1,,flow extraction at 1136.36 ps: setup 58.4 and hold 10.4 to 20.1; 166 added and 80 resized of 9552 (2.58%)
final-signoff-880,sch_channel,sign-off,0.0,0.0,16.4,,0,7192.5,3723.4,PASS on the files of 4b826a9; setup 14.3 at 1136.36 ps; IR 1.32%; 11:16 and 4.3 GB
final-signoff-880,sch_ingress,sign-off,0.0,0.0,14.5,,0,6592.5,2719.0,PASS on the files of 4b826a9; setup 42.3; IR 0.45%; 8:38 and 3.3 GB
final-signoff-880,sch_top,sign-off,0.0,0.0,19.8,,0,55361.1,1138.3,PASS at 4b826a9 with both partitions' passing runs; setup 62.7; IR 0.61%; mutants 27 of 30; 12:40 and 8.1 GB
flat-timing-880,sch_top,flat timing,0.0,0.0,14.5,,,,,revision at 1136.36 ps: func setup 33.9 (u_channel*) and hold 14.5 (u_ingress); shift 460.4 and 15.3
clock-tree-880,sch_top,clock tree check,,,,,,,,PASS at SS and FF on the revision at 4b826a9; every figure within 0.1 ps of the frozen design
revision-clocks,sch_channel,sign-off (slack and goals),,,16.4,,,7192.5,3723.4,func_880 left at 1176.47 ps: slack passes on the locked limit and the period goals fail (1.1765 against 1.1364 ns); committed configuration passes
handoff-sdc,all levels,hand-off constraints,,,,,,,,24 self-contained SDCs loaded on the package files alone; 35 of 48 worst-path comparisons match the flow within 0.5 ps; 11 output paths up to 12 ps worse than the flow and up to 25 ps worse than the project constraints at FF (no reconvergence credit against a virtual clock) and 2 top holds at 850 MHz off by 0.8 and 1.9 ps (another reference register); listed misses
mutant-survivors,sch_ingress,mutants,,,,,,,,26 of 30 and 18 of 20 with the read-turn check in the bench; no ingress survivor can be shown at the ports; channel 27 and 18 and top 27 and 17 in their own reruns
reset-tests,sch_top,bench and gatesim,,,,,,,,PASS: reset_paths sweep (78 cases and 3 first accesses) and min_resets from random starts of seeds 7 and 11; twelve runs in 14.6 s with two pairs joined by +then
release-1.0,all levels,make signoff from a fresh clone,0.0,0.0,8.6,,0,55361.1,,commit 280300a with an empty build folder: SIGNOFF PASS with --release at all six configurations (setup +29.7/+48.4/+102.9 and +14.3/+42.3/+62.7 ps; hold +8.6/+10.7/+11.0 and +16.4/+14.5/+19.8 ps); own checks pass; 1:44 for make signoff
refresh-eco,sch_channel,final + GDS (functional ECO),0.0,0.0,15.6,,0,7192.5,3757.8,staggered refresh on the 880 MHz routed channel: 40 flops added and 12 removed; 483 added 151 removed 109 resized (2.90%); 1178 nets rerouted; flow setup +12.2 and hold +15.6 ps; sign-off setup +15.6 and hold +16.2 ps; proved equal to the patched RTL; 28.40 columns in 32 cycles
release-1.1,all levels,make signoff from a fresh clone,0.0,0.0,8.6,,0,55361.1,,commit c6e1a15 with an empty build folder: SIGNOFF PASS with --release at all eight configurations (refresh change: channel +15.6/+16.2 ps and top +62.7/+19.8 ps); CI 13 of 13 in 1396 s beside it
eco-reserve-first-plan,all levels,final + GDS (base-layer ECO),,,,,0,,,centres 5 um from the edge on a 2 um grid and no blockage: no cell moved and no rule broken but spares in the keep-outs (1 channel; 8 ingress; 19 top); a centre margin of a whole spread then left the ingress's east strip with no centre (1662 cells beyond 38 um)
eco-reserve-43um,sch_channel,final + GDS (base-layer ECO),12.3,0.0,15.6,,0,7192.5,3782.3,7 clusters (2 dense): 198 spares and 18 tie cells; 13915 decap cells (2619.2 um2); 0 cells moved removed or resized; 40 nets rerouted; worst reach 35.15 um; sign-off setup +15.8 and hold +16.3 ps (record run of the 43 um plan)
eco-reserve-43um,sch_ingress,final + GDS (base-layer ECO),18.6,0.0,15.5,,0,6592.5,2735.4,5 clusters (1 dense): 132 spares and 12 tie cells; 9864 decap cells (1913.9 um2); 0 cells moved removed or resized; 23 nets rerouted; worst reach 39.07 um; sign-off setup +42.4 and hold +14.5 ps (record run of the 43 um plan)
eco-reserve-43um,sch_top,final + GDS (base-layer ECO),58.4,0.0,20.1,,0,55361.1,1160.1,8 clusters: 176 spares and 16 tie cells; 52146 decap cells (15559.4 um2); 0 cells moved removed or resized; 26 nets rerouted; worst reach 41.66 um with 1721 cells exempt; sign-off setup +62.7 and hold +19.8 ps (record run of the 43 um plan; levels failed because the partitions' runs had not ended when it started)
eco-reserve,sch_channel,final + GDS (base-layer ECO),12.3,0.0,15.6,,0,7192.5,3801.2,plan after the review of the reserve: reach 33 um from the kit's tables; 9 clusters (2 dense): 352 spares and 31 tie cells; 13836 decap cells (2601.0 um2); 0 cells moved removed or resized; 58 nets rerouted; worst reach 31.08 um; sign-off setup +15.1 and hold +16.3 ps (record run)
eco-reserve,sch_ingress,final + GDS (base-layer ECO),18.6,0.0,15.5,,0,6592.5,2762.5,plan after the review: 10 clusters (1 dense): 352 spares and 32 tie cells; 9734 decap cells (1887.2 um2); 0 cells moved removed or resized; 49 nets rerouted; worst reach 30.35 um; sign-off setup +42.3 and hold +14.5 ps (record run)
eco-reserve,sch_top,final + GDS (base-layer ECO),58.4,0.0,20.1,,0,55361.1,1172.3,plan after the review: 10 clusters (5 without flops): 305 spares and 30 tie cells; 52110 decap cells (15547.4 um2); 0 cells moved removed or resized; 34 nets rerouted; worst reach 32.16 um with 1919 cells exempt; sign-off setup +62.7 and hold +19.8 ps (record run; levels failed because the partitions' runs had not ended when it started)
release-1.2-first,all levels,make signoff from a fresh clone,0.0,0.0,8.6,,0,55361.1,,commit c8532ef with an empty build folder beside the lock: SIGNOFF PASS with --release at ten of eleven configurations; sch_top_spares failed record only (power 45.005 mW against 1.155 mW recorded before its partitions had passed)
release-1.2,all levels,make signoff from a fresh clone,0.0,0.0,8.6,,0,55361.1,,commit c977daf with an empty build folder beside the lock: SIGNOFF PASS with --release at all eleven configurations (1.2: channel +15.1/+16.3 ps; ingress +42.3/+14.5 ps; top +62.7/+19.8 ps); own checks of 1.0 and 1.1 and 1.2 passed; 2 h 17 min
power-recovery-first,sch_channel,final + GDS (new layout),0.0,0.0,14.9,,0,7192.5,3766.9,first build of the gated RTL: the very first layout sized its outline from the netlist (71.712 um wide) and the outline was then held; pins placed anew (frozen failed); sign-off power 6.756 mW against the goal of 6.649 (release 1.2: 7.255)
power-recovery-first,sch_ingress,final + GDS (new layout),0.0,0.0,,,0,6592.5,,first build (its report was overwritten by the second; hold not kept): power 13.650 mW (goal 13.847); frozen failed on the pins and clocks on a leaf of 28 um with 69.5 ps of clock slew at TT (limit 60)
power-recovery-first,sch_top,880 MHz round,0.0,0.0,18.2,,0,55361.1,,the round took hold from 9.7 to 18.2 ps and stopped at the revision's limit with 3.58% of instances changed; release 1.3 is a new netlist and its rounds run without that limit
power-recovery,sch_channel,final + GDS (new layout),0.0,0.0,14.6,,0,7192.5,3919.8,release 1.2's outline and pins held; row gates on the dependency matrix; leaf clusters of 20 um; SIGNOFF PASS with setup +17.3 and hold +14.6 ps; power 6.374 mW (goal 6.649) (record run)
power-recovery,sch_ingress,final + GDS (new layout),0.0,0.0,14.9,,0,6592.5,2846.8,SIGNOFF PASS with setup +32.9 and hold +14.9 ps; power 13.662 mW (goal 13.847) (record run)
power-recovery,sch_top,final + GDS (new layout),0.0,0.0,18.0,,0,55361.1,1181.1,SIGNOFF PASS with setup +82.9 and hold +18.0 ps; power 40.334 mW (goal 41.484) (record run); the own reserve check then failed one cell (output396) at 35.56 um against 33.0 um
release-1.3-first,all levels,make signoff from a fresh clone,0.0,0.0,14.6,,0,55361.1,,commit a8f1cc6 with an empty build folder beside the lock: SIGNOFF PASS with --release at all fourteen configurations; own checks of 1.0 to 1.2 passed; on 1.3 check_targets failed the reserve reach at the top (output396 at 35.56 um against 33.0); 3 h 13 min
release-1.3,all levels,make signoff from a fresh clone,0.0,0.0,14.6,,0,55361.1,,commit 4c391c9 with an empty build folder beside the lock: SIGNOFF PASS with --release at all fourteen configurations; own checks of 1.0 to 1.3 passed (check_targets 58 items on 1.3; reserve reach at the top 29.67 um); 2 h 59 min
metal-eco,sch_top,final + GDS (metal only),0.0,0.0,18.0,,0,55361.1,1181.1,"release 1.4 on the 1.3 top: 29 spares joined, no cell added, moved, removed or resized, 79 nets routed again, masks V1 to V6 and M2 to M7; SIGNOFF PASS (working build, --record) with setup +82.9 and hold +18.0 ps, power 40.334 mW"
release-1.4-first,all levels,make signoff from a fresh clone,0.0,0.0,14.6,,0,55361.1,,"commit 9badfcc with an empty build folder beside the lock: SIGNOFF PASS with --release at all fifteen configurations of 1.0 to 1.4 in 2 h 21 min, every DEF as in the earlier builds; the own checks had not finished when recorded"
release-1.4,all levels,make signoff from a fresh clone,0.0,0.0,14.6,,0,55361.1,,"commit 8a1f117 with an empty build folder beside the lock: SIGNOFF PASS with --release at all fifteen configurations of 1.0 to 1.4 in 2 h 11 min, every DEF as in the earlier builds; own checks of 1.0 to 1.4 passed (check_targets 58 items on 1.4, 334 free spares at the top); 3 h 10 min"
release-1.5-first,sch_ingress,signoff,0.0,0.0,14.3,,0,6592.5,,"first sign-off of the mended ingress failed the clock slew at TT, 75.5 ps on 7 pins: both ORT SRAMs on one register leaf; then 62.2 ps on 2 pins with a leaf spread over 47 um; the stage's span limit had never reached the tree builder"
release-1.5,all levels,make signoff-fixes from a fresh clone,0.0,0.0,14.3,,0,55361.1,,"commit ba6ba3b with an empty build folder: every check passed at all three levels but record (no row yet), the top's gatesim (its Verilator build killed for memory beside two record runs) and levels; streaming goal 28.37 against 28.4 open; setup +19.4/+36.3/+81.5 ps, hold +15.3/+14.3/+17.6 ps, power 6.314/13.702/40.079 mW"
release-1.5-payload-channel,sch_channel,signoff (working build),0.0,0.0,14.2,,0,7192.5,4033.0,"payload reads ahead of waiting writes: streaming 28.69; FAIL mutants 25 of 30 (survivor 22, the forced owner's hold), coverage killed for memory beside the ingress's run; setup +19.2 ps, power 6.408 mW"
release-1.5-payload-ce,sch_channel,final + GDS,17.5,0.0,16.1,,0,7192.5,,"SRAM enable held low on a read of a waiting write: synthesis 24,425 cells and 3,413.2 um2 (+134 cells), utilization at the floorplan 55.0%, over the check's bound; withdrawn before sign-off"
release-1.5-payload,all levels,signoff --release in a fresh clone,0.0,0.0,14.2,,0,55361.1,,"commit 2999f73 (the top at 50ea562) with an empty build folder: SIGNOFF PASS at sch_channel_fixes, sch_ingress_fixes and sch_top_fixes; streaming 28.69; setup +19.2/+36.6/+26.7 ps, hold +14.2/+16.3/+20.2 ps, power 6.408/13.755/40.564 mW; own checks: ingress utilization 55.2% and ingress clock 8.6 ps after the channel's (limit 8) missed"
release-1.5-floor-working,all levels,signoff --release (working build),0.0,0.0,14.2,,0,55361.1,,"refresh_floor added to the bench: netlists and layouts unchanged; SIGNOFF PASS at sch_channel_fixes and sch_ingress_fixes (3 cores each, side by side); sch_top_fixes with 8 cores beside a clone's ingress run failed coverage, Verilator killed for memory"
release-1.5-floor,all levels,signoff --release in a fresh clone,0.0,0.0,14.2,,0,55361.1,,"commit 7d1f058 with an empty build folder: 27 DEFs as in the working build; SIGNOFF PASS at sch_channel_fixes, sch_ingress_fixes and sch_top_fixes with the figures of 2999f73 (setup +19.2/+36.6/+26.7 ps, hold +14.2/+16.3/+20.2 ps, power 6.408/13.755/40.564 mW); own checks: ingress utilization 55.2% and ingress clock 8.6 ps after the channel's (limit 8) missed, as before"
release-1.5-850-record,all levels,signoff --record (figure checks),0.0,0.0,14.2,,,55361.1,,"850 MHz configurations of release 1.5's die: setup +33.2/+66.8/+66.8 ps, hold +14.2/+16.3/+20.2 ps, power 6.237/13.467 mW; the top's first power row counted no partition power (1.136 mW) and was recorded again at 39.549 mW"
release-1.5-850-top-first,sch_top,signoff --release,0.0,0.0,20.2,,0,55361.1,,"beside the 880 MHz ingress run: coverage failed, Verilator killed for memory (7.5 GB); 30 other checks passed"
release-1.5-850-top-second,sch_top,signoff --release (alone),0.0,0.0,20.2,,0,55361.1,,"record failed: the top took its partitions' power from the 880 MHz runs of the same GDS (40.525 mW against 39.549); each top now names its partition runs"
release-1.5-850,all levels,signoff --release (build from an empty folder),0.0,0.0,14.2,,0,55361.1,,"SIGNOFF PASS at sch_channel_fixes_850 and sch_ingress_fixes_850 (files of bc732cd) and sch_top_fixes_850 (ce0c5e6); setup +33.2/+66.8/+66.8 ps, hold +14.2/+16.3/+20.2 ps, power 6.237/13.467/39.549 mW; 880 MHz runs of the same build SIGNOFF PASS with the figures of 7d1f058; own checks: ingress utilization 55.2% and ingress clock 8.6 ps after the channel's (limit 8) missed"
