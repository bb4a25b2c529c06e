run,date,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,instances,record
bringup,2026-12-20,trial netlist with the block's ports and eight macros,place,24.3,0.0,12.2,11,not routed,16311,54.9,36420,01_flow_bringup.rst
rtl-1,2026-12-20,full RTL (f61c95f) 61905 cells,place,50.2,0.0,-6.6,15,not routed,21873,56.6,70723,02_first_full_placement.rst
rtl-2,2026-12-20,full RTL (f61c95f) 61905 cells,place,69.1,0.0,-6.7,12,not routed,21866,56.6,69537,03_lvt_repair.rst
rtl-3,2026-12-20,synthesized netlist of 17:12 (65308 cells),place,114.8,0.0,-6.7,18,not routed,22008,56.5,73045,04_grid_pitch.rst
rtl-4,2026-12-20,synthesized netlist of 17:12 (65308 cells),place,106.0,0.0,-6.7,19,not routed,22008,56.6,73044,04_grid_pitch.rst
rtl-5,2026-12-20,synthesized netlist of 17:28 (67189 cells),place,72.1,0.0,-6.8,29,not routed,n/a,n/a,74976,05_core_size.rst
rtl-6,2026-12-20,synthesized netlist of 17:28 (67189 cells),place,98.6,0.0,-6.6,31,not routed,22242,56.3,75091,05_core_size.rst
l16-1,2026-12-20,full RTL (c5b0b47) at 16 lanes 53478 cells,place,116.2,0.0,-5.8,5,not routed,20097,56.2,60100,06_sixteen_lanes.rst
l16-2,2026-12-20,synthesized netlist of 19:01 at 16 lanes (53478 cells),place,116.2,0.0,-5.8,5,not routed,20097,56.2,60100,06_sixteen_lanes.rst
route-1,2026-12-20,synthesized netlist of 17:28 (67189 cells),cts,50.1,0.0,1.1,not routed,not routed,n/a,n/a,91426,08_scan_and_clock_tree.rst
route-2,2026-12-20,synthesized netlist of 17:28 (67189 cells),cts,83.7,0.0,5.7,not routed,not routed,n/a,n/a,85993,08_scan_and_clock_tree.rst
route-3,2026-12-20,synthesized netlist of 17:28 (67189 cells),route,93.7,0.0,-29.3,33,0,23120,58.5,85993,09_routed_block.rst
route-4,2026-12-20,synthesized netlist of 17:28 (67189 cells),route,86.8,0.0,1.4,0,0,n/a,n/a,77689,09_routed_block.rst
route-5,2026-12-20,synthesized netlist of 19:01 at 16 lanes (53478 cells),route,142.8,0.0,0.7,0,0,20379,57.0,62130,09_routed_block.rst
route-6,2026-12-20,synthesized netlist of 19:01 at 16 lanes (53478 cells),route,142.8,0.0,3.4,0,0,20379,57.0,62134,09_routed_block.rst
signoff-1,2026-12-20,synthesized netlist of 19:01 at 16 lanes (53478 cells),signoff,147.9,0.0,-26.0,0,481 deck markers in 80 of 400 windows,20379,57.0,62134,10_signoff_full.rst
clean-1,2026-12-20,clean checkout of 70c2f37 at 16 lanes (53478 cells),cts stopped,n/a,n/a,n/a,not routed,not routed,n/a,n/a,60099,10_signoff_full.rst
clone-1,2026-12-20,clean clone of 14e2db7 at 16 lanes (53478 cells),signoff groups,131.0,0.0,0.5,0,0 V6 markers in 80 of 400 windows,20404,57.0,62513,14_clean_rebuild.rst
clean-2,2026-12-20,clean checkout of 71d2b3b at 16 lanes (53478 cells),signoff,131.0,0.0,0.5,0,0,20404,57.1,62513,10_signoff_full.rst
skew-3,2026-12-20,clean clone of 1acba75 at 16 lanes (53478 cells) with SRAMs aimed 30 ps ahead,route,126.0,0.0,3.5,0,0,20456,57.2,62697,15_skew_attempt.rst
clean-3,2026-12-20,clean checkout of 5153856 at 16 lanes (53478 cells),signoff pass,131.0,0.0,0.5,0,0,20404,57.1,62513,10_signoff_full.rst
grid-m8,2026-12-20,clone of c3e95ab with the grid of 127f619 (53478 cells),route and signoff ir grid drc routing slack,124.3,0.0,3.3,0,0 (80 of 400 windows),20433,57.2,63117,18_ir_margin.rst
skew-4,2026-12-20,clone of 74fbff2 with the SRAM clock aim and hold mend of c8cb279 (53478 cells),signoff timing placement macros grid routing drc ir structure equiv crossings,113.8,0.0,8.0,0,0 (80 of 400 windows),20405,57.1,62588,16_sram_clock_aim.rst
closure-1,2026-12-20,clean checkout of 9d61e1b at 16 lanes (53478 cells),signoff pass and every project check,134.8,0.0,8.3,0,0 (80 of 400 windows),20402,57.1,62713,21_closure_run.rst
release-1,2026-12-21,clean checkout of ffc6cb3 at 16 lanes (53478 cells),signoff pass and release pass,134.8,0.0,8.3,0,0 (80 of 400 windows),20402,57.1,62713,22_release.rst
release-2,2026-12-21,clean checkout of 0f552cc at 16 lanes (53478 cells),signoff pass and release pass,134.8,0.0,8.3,0,0 (80 of 400 windows),20402,57.1,62713,22_release.rst
eco-proto,2026-12-21,routed database of an earlier build with a first ECO stage (99 groups),eco and finish,133.0,0.0,3.5,0,0 router markers,,,,24_eco_stage.rst
eco-leaf,2026-12-21,routed database of 1.0 with 120 groups and spare flops on free-running leaves rerouted whole,eco stage (stopped on hold),119.6,0.0,-0.6,0,0 router markers,,,,24_eco_stage.rst
eco-250,2026-12-21,routed database of 1.0 with 100 groups (threshold 250),signoff logic group,120.6,0.0,9.6,0,0 router markers,,,,24_eco_stage.rst
eco-1,2026-12-21,clean checkout of 74b2ee3 at 16 lanes (53470 cells) with 120 spare groups,signoff pass and every project check,133.4,0.0,8.3,0,0 (80 of 400 windows),20549,57.5,64153,24_eco_stage.rst
metal-trial-1,2026-12-21,the eco-1 layout with one spare buffer wired in by metal,trial and signoff frozen with base layers,120.6,0.0,9.6,0,0 router markers,,,64153,26_metal_trial.rst
release-3,2026-12-21,clean checkout of eb80f39 at 16 lanes (53470 cells) with 120 spare groups,signoff pass and release pass,133.4,0.0,8.3,0,0 (80 of 400 windows),20549,57.5,64153,25_release_1_1.rst
metal-trial-2,2026-12-21,the metal-trial-1 layout judged by the whole sign-off (528d4b3),signoff pass,133.4,0.0,8.3,0,0 (80 of 400 windows),20549,57.5,64153,26_metal_trial.rst
metal-top5,2026-12-21,release 1.1 final layout with the 1.2 metal change,metal stage failed (router top layer M5 routed 5544 nets anew),,,,0,15838 router markers,,,,27_metal_change.rst
metal-scratch,2026-12-21,release 1.1 final layout with the 1.2 metal change,metal stage and sign-off equiv rtl structure,120.4,0.0,9.5,0,0 router markers (13 masks),,,64153,27_metal_change.rst
metal-keep,2026-12-21,release 1.1 final layout with the 1.2 metal change,metal stage,120.4,0.0,9.5,0,0 router markers (11 masks),,,64153,27_metal_change.rst
metal-1,2026-12-21,release 1.1 final layout with the 1.2 metal change,metal stage and scan shift,120.4,0.0,9.5,0,0 router markers (9 masks),,,64153,27_metal_change.rst
metal-m4,2026-12-21,release 1.1 final layout with the 1.2 metal change,metal stage,120.4,0.0,9.5,0,0 router markers (9 masks),,,64153,27_metal_change.rst
metal-2,2026-12-21,release 1.1 final layout with the 1.2 metal change (spares spread for reach),metal stage and project checks,120.4,0.0,9.5,0,0 router markers (9 masks),,,64153,27_metal_change.rst
mutants-regs-1,2026-12-21,patched RTL with mutants drawn in the register file alone (seed 1),signoff mutants,,,,,,,,,27_metal_change.rst
mutants-regs-2,2026-12-21,patched RTL with mutants drawn in the register file alone (seed 2),signoff mutants,,,,,,,,,27_metal_change.rst
metal-record,2026-12-21,build of 5e8c4bc (release 1.1 base with the metal change of metal-2),signoff pass and every project check (recorded),134.5,0.0,8.3,0,0 (80 of 400 windows),20549,57.5,64153,28_release_1_2.rst
release-4,2026-12-21,clean checkout of 205896d at 16 lanes (release 1.1 rebuilt with the 1.2 metal change),signoff pass and release pass,134.5,0.0,8.3,0,0 (80 of 400 windows),20549,57.5,64153,28_release_1_2.rst
grade-1,2026-12-21,synthesis at 833 ps of release 1.2's RTL folded into the sources (51599 cells),route,32.2,0.0,11.0,0,0,,,61161,29_speed_grade.rst
grade-eco,2026-12-21,routed database of grade-1 with the spare groups,eco stage stopped (FF hold 11.0 to 9.5 ps),32.2,0.0,9.5,0,0 router markers,,,,29_speed_grade.rst
grade-2,2026-12-21,routed database of grade-1 with spare flops off leaves under 12.5 ps of hold,final and signoff timing groups,38.4,0.0,6.8,0,0 router markers,,,62529,29_speed_grade.rst
grade-3,2026-12-21,grade-2 with the SRAM inputs mended to 15 ps at their flops,final and signoff slack,38.4,0.0,9.1,0,0 router markers,,,62614,29_speed_grade.rst
grade-record,2026-12-21,build of cce5caf (grade-3's layout),signoff pass and every project check (recorded),38.4,0.0,9.1,0,0 (80 of 400 windows),20350,57.3,62614,30_release_2_0.rst
release-5,2026-12-21,clean checkout of f888cac at 16 lanes,signoff pass and release pass,38.4,0.0,9.1,0,0 (80 of 400 windows),20350,57.3,62614,30_release_2_0.rst
frame-port,2026-12-21,RTL of 2a51bb8 at 32 lanes with the edge table of 85825aa and of 9a6bdc2,frame-rate bench with and without the bypass,,,,,,,,,31_edge_table_markers.rst
l32-place-1,2026-12-21,synthesis of 9a6bdc2 at 32 lanes and 1000 ps (64635 cells),place,84.6,0.0,13.1,15,not routed,22054,57,72591,32_derivative_floorplan.rst
l32-route-1,2026-12-21,synthesis of 9a6bdc2 at 32 lanes and 1000 ps (64635 cells),route,84.3,0.0,10.9,0,0,,,75349,32_derivative_floorplan.rst
l16-route-1,2026-12-21,synthesis of 9a6bdc2 at 16 lanes and 833 ps (54074 cells),route stopped on overflow,,,,1,not routed,,,,33_routing_and_hold.rst
strip-1,2026-12-21,16 lanes (54074 cells) with a tenth of M4 held back 1.2 um along the state macros' pin edges,route,9.7,0.0,11.1,0,0,,,64204,33_routing_and_hold.rst
strip-1,2026-12-21,32 lanes (64635 cells) with a tenth of M4 held back 1.2 um along the state macros' pin edges,route stopped on overflow,,,,1,not routed,,,,33_routing_and_hold.rst
strip-2,2026-12-21,16 lanes (54074 cells) with a tenth of M4 held back 4.32 um along the state macros' pin edges,route stopped on overflow,,,,2,not routed,,,,33_routing_and_hold.rst
strip-2,2026-12-21,32 lanes (64635 cells) with a tenth of M4 held back 4.32 um along the state macros' pin edges,route stopped on overflow,,,,91,not routed,,,,33_routing_and_hold.rst
m4-sixth,2026-12-21,16 lanes (54074 cells) with a sixth of M4 held back,route,8.3,0.0,11.1,0,0,,,,33_routing_and_hold.rst
m4-sixth,2026-12-21,32 lanes (64635 cells) with a sixth of M4 held back,route,84.7,0.0,10.2,0,0,,,,33_routing_and_hold.rst
hold-margin,2026-12-21,16 lanes with the clock-tree hold repair keeping 60 ps of setup,final (timing report),12.5,0.0,11.1,0,0,,,,33_routing_and_hold.rst
eco-floor,2026-12-21,16 lanes with the port buffers kept in the clock-tree stage and the ECO guard at the leaf floor,final (timing report),12.9,0.0,11.0,0,0,,,,33_routing_and_hold.rst
port-buffers,2026-12-21,16 lanes with the port buffers kept in every hold repair,final,40.0,0.0,11.0,0,0,,,64194,33_routing_and_hold.rst
port-buffers,2026-12-21,32 lanes with the port buffers kept in every hold repair,final,83.5,0.0,10.4,0,0,,,75343,33_routing_and_hold.rst
grade21-record-1,2026-12-21,make signoff --record of the 16-lane grade at e4a5abb (port-buffers layout),signoff fail (electrical: fig_data[127] without a port buffer),40.0,0.0,11.0,0,0,,,,33_routing_and_hold.rst
port-rebuffer,2026-12-21,16 lanes with the placement buffering again the ports whose buffer repair took out,final and views,15.5,0.0,11.1,0,0,,,,33_routing_and_hold.rst
l32-record,2026-12-21,build of 9a975de at 32 lanes (port-buffers layout),signoff pass and every project check (recorded),90.6,0.0,8.7,0,0 (84 of 416 windows),22490,58.1,72188,34_releases_2_1_and_3_0.rst
grade21-record,2026-12-21,build of 70c30e2 at 16 lanes (port-rebuffer layout),signoff pass and every project check (recorded),16.5,0.0,7.6,0,0 (80 of 400 windows),20601,58.0,60412,34_releases_2_1_and_3_0.rst
release-6,2026-12-21,clean clone of 0d5ce85 at 32 lanes,signoff pass and release pass,90.6,0.0,8.7,0,0 (84 of 416 windows),22490,58.1,72188,34_releases_2_1_and_3_0.rst
release-6,2026-12-21,clean clone of 0d5ce85 at 16 lanes,signoff pass and release pass,16.5,0.0,7.6,0,0 (80 of 400 windows),20601,58.0,60412,34_releases_2_1_and_3_0.rst
last-row-miss,2026-12-21,RTL at e878cb6 at 16 and 32 lanes,testbench: resets run fails (0 of 1 records of a frame's last row),,,,,,,,,35_releases_2_2_and_3_1.rst
last-row-fix,2026-12-21,RTL at b174852 at 16 and 32 lanes,testbench: 12 of 12 runs pass,,,,,,,,,35_releases_2_2_and_3_1.rst
l31-record,2026-12-21,build of 9446334 at 32 lanes,signoff fail on rebuilt views alone (recorded),86.0,0.0,8.5,0,0 (84 windows),,,,35_releases_2_2_and_3_1.rst
route-1200-1,2026-12-21,build of 9446334 at 16 lanes,route: 1 M2 edge over derated capacity after hold repair,,,,1,not routed,,,,35_releases_2_2_and_3_1.rst
route-m2,2026-12-21,16 lanes with M2 keeping a sixth,route: 2 edges (M2 and M4) over derated capacity,,,,2,not routed,,,,35_releases_2_2_and_3_1.rst
route-incremental,2026-12-21,16 lanes with the repair routed incrementally,route,41.6,0.0,10.6,0,0,,,,35_releases_2_2_and_3_1.rst
grade22-record,2026-12-21,build of 724cd1b at 16 lanes,signoff fail on rebuilt views alone; timing report stopped (recorded),47.0,0.0,8.7,0,0 (80 windows),,,,35_releases_2_2_and_3_1.rst
release-7,2026-12-22,clean clone of 974519a at 32 lanes,signoff pass with --release,86.0,0.0,8.5,0,0 (84 of 416 windows),,,,35_releases_2_2_and_3_1.rst
release-7,2026-12-22,clean clone of 974519a at 16 lanes,signoff pass with --release,47.0,0.0,8.7,0,0 (80 of 400 windows),,,,35_releases_2_2_and_3_1.rst
power-record,2026-12-22,build of fb870eb at 32 lanes (scan array lengths gated by flag group; counters and edge table registers gated),signoff fail on committed views and one unlisted crossing (recorded),63.9,0.0,9.5,0,0,,52.61,,36_power_recovery.rst
cross-check,2026-12-22,crossings and rebuilt on the power-record layout at 9b9bf10,signoff partial: both pass,,,,,,,,,36_power_recovery.rst
base-power,2026-12-22,clean rebuild of 1432847 at 32 lanes (release 3.1 RTL),power check alone: power_mw 68.05 and logic 16.48 mW,,,,,,,,,36_power_recovery.rst
t1,2026-12-22,32 lanes with flag_bits and flag_counts gated on new or held flags,route stopped on overflow (M4 and M3 edges at the vertical north macro corner),,,,2,not routed,,52.63,,36_power_recovery.rst
route-1200-power,2026-12-22,16 lanes with the RTL of 739bb3c,route stopped on overflow (one M2 edge at 74.1 107.7 um),,,,1,not routed,,,,36_power_recovery.rst
before-activity,2026-12-22,clean rebuild of 1432847 at 16 and 32 lanes,power check alone on workload frames and pauses: 32 lanes logic 16.48 5.82 16.47 mW; 16 lanes 11.86 6.46 11.85 mW,,,,,,,,,37_releases_2_3_and_3_2.rst
route-1200-m2,2026-12-22,16 lanes with the RTL of 739bb3c and M2 keeping a sixth,route,38.1,0.0,10.9,0,0,,52.20,,37_releases_2_3_and_3_2.rst
grade23-record,2026-12-22,build of 2a24a31 at 16 lanes,signoff pass (recorded),43.4,0.0,9.1,0,0 (80 windows),10096.6,52.20,59157,37_releases_2_3_and_3_2.rst
after-activity,2026-12-22,layouts of power-record and grade23-record,power check alone on frames and pauses: 32 lanes logic 4.98 13.08 mW; 16 lanes 5.36 9.59 mW,,,,,,,,,37_releases_2_3_and_3_2.rst
draws-after,2026-12-22,RTL of 739bb3c at 16 and 32 lanes,mutant draws default and --seed 2 and 3: every bar kept,,,,,,,,,37_releases_2_3_and_3_2.rst
leave-one-out,2026-12-22,32 lanes with one fix taken back (THREADS=4 and M3 keeping a sixth),power check alone: all fixes 13.08 mW; without run-length groups 15.58 mW; without counter gates 13.14 mW; without edge table gates stopped in the scan stitch check,,,,,,,,,37_releases_2_3_and_3_2.rst
release-8,2026-12-22,clean clone of a58526d at 32 lanes,signoff pass with --release,63.9,0.0,9.5,0,0 (84 of 416 windows),12325.8,52.61,,37_releases_2_3_and_3_2.rst
release-8,2026-12-22,clean clone of a58526d at 16 lanes,signoff pass with --release,43.4,0.0,9.1,0,0 (80 of 400 windows),10096.6,52.20,,37_releases_2_3_and_3_2.rst
plain-8,2026-12-22,clones of a58526d with the builds of release-8 at 32 and 16 lanes,signoff pass at both levels (make signoff without --release),63.9,0.0,9.5,0,0,,,,37_releases_2_3_and_3_2.rst
trunk-before,2026-12-23,rebuilds of a58526d at 32 and 16 lanes (layouts of power-record and grade23-record),routed report walking both clocks: ahb_hclk trunk 95.75 % and 94.79 % on M6/M7 with 3 pieces off each,,,,,,,,,38_releases_2_4_and_3_3.rst
l33-record,2026-12-23,RTL of 41da1be at 32 lanes,signoff fail on gatesim (bench model of the synchronizer) with --record; unit-bench failed,83.2,0.0,9.2,0,0 (84 of 416 windows),12286.3,52.62,75022,38_releases_2_4_and_3_3.rst
l33-gatesim,2026-12-23,the l33-record layout with the bench of ada9d43,gatesim pass 24 of 24,,,,,,,,,38_releases_2_4_and_3_3.rst
grade24-record,2026-12-23,RTL of a86e61f at 16 lanes,signoff pass with --record,38.5,0.0,8.8,0,0 (80 of 400 windows),10197.4,52.53,60071,38_releases_2_4_and_3_3.rst
l33-seed3,2026-12-23,RTL of ada9d43 at 32 lanes,mutant draw --seed 3: 29 of 30 and 16 of 20,,,,,,,,,38_releases_2_4_and_3_3.rst
release-9,2026-12-23,clean clone of ff8a412 at 32 lanes,signoff pass with --release,83.2,0.0,9.2,0,0 (84 of 416 windows),12286.3,52.62,75022,38_releases_2_4_and_3_3.rst
release-9,2026-12-23,clean clone of ff8a412 at 16 lanes,signoff pass with --release,38.5,0.0,8.8,0,0 (80 of 400 windows),10197.4,52.53,60071,38_releases_2_4_and_3_3.rst
reset-old-rtl,2026-12-23,mrc_reset_sync.sv mrc_fig_in.sv and mrc_report.sv of a2001c8 with the new testbench at 16 lanes,bench: config_midframe and resets fail (fig_ready changed between edges) and the between-edges cases fail,,,,,,,,,38_releases_2_4_and_3_3.rst
reset-mutants,2026-12-23,new RTL with the bypass inverter input at 0 or vio_valid without the reset at 16 lanes,bench: the between-edges cases fail on each and the other twelve runs pass,,,,,,,,,38_releases_2_4_and_3_3.rst
formal-reset,2026-12-23,RTL of 96cbaa9 with the proof changes of daf8437,formal/run_proofs.sh on reporter figure input and reset synchronizer: 14 proofs ended as expected,,,,,,,,,38_releases_2_4_and_3_3.rst
scan-flops-bad,2026-12-23,placed DEF of the 32-lane layout with the second synchronizer flop renamed or made a scan flop,floorplan report: scan-flop check fails on both copies and passes on the DEF,,,,,,,,,38_releases_2_4_and_3_3.rst
ready-count-old-bench,2026-12-23,RTL of 6a9fdd5 with the ready counter counting down at 16 lanes,bench: all twelve testbench runs pass,,,,,,,,,39_core_reset_bench.rst
reset-bench-1,2026-12-23,RTL of ff8a412 with the core reset bench of a83d20c at 16 and 32 lanes,reset-bench: BENCH PASS at both levels and reset-bench-selftest: the fault fails both checks at both levels,,,,,,,,,39_core_reset_bench.rst
reset-bench-probes,2026-12-23,RTL with one of seventeen one-line changes to the ready counter at 16 and 32 lanes,reset-bench: thirteen changes fail at both levels and the counter reset to 1 to 4 passes,,,,,,,,,39_core_reset_bench.rst
ci-rehearsal-37,2026-12-23,clean clone of fc098a1 with an empty HOME,.ci/run: 30 steps passed in 27 min 23 s,,,,,,,,,39_core_reset_bench.rst
release-10,2026-12-23,clean clone of a83d20c at 32 lanes,signoff pass with --release,83.2,0.0,9.2,0,0 (84 of 416 windows),12286.3,52.62,75022,39_core_reset_bench.rst
release-10,2026-12-23,clean clone of a83d20c at 16 lanes,signoff pass with --release,38.5,0.0,8.8,0,0 (80 of 400 windows),10197.4,52.53,60071,39_core_reset_bench.rst
ci-rehearsal-37b,2026-12-23,clean clone of da1af73 with an empty HOME,.ci/run: 30 steps passed in 30 min 21 s,,,,,,,,,39_core_reset_bench.rst
reset-selftest-patch,2026-12-23,RTL of d7cd9a1 with the self-test planting tests/faults/ready_count_down.patch,reset-bench-selftest: passes at 16 and 32 lanes and fails on a patch that does not apply and on a comment-only patch,,,,,,,,,39_core_reset_bench.rst
ci-rehearsal-37c,2026-12-23,clean clone of d7cd9a1 with an empty HOME,.ci/run: 30 steps passed in 23 min 32 s,,,,,,,,,39_core_reset_bench.rst
