run,stage,wns_ps,tns_ps,hold_ff_ps,overflow,drc,area_um2,record
pnr_01,2_1_floorplan (stopped),,,,,,,pnr_01_reset_pins.rst
pnr_02,2_3_regions (stopped),,,,,,,pnr_02_regions.rst
pnr_03,3_4_detail_place,13.2,0.0,-6.0,0.096,,11313,pnr_03_corners.rst
pnr_04,3_4_detail_place,41.1,0.0,-14.6,0.099,,11284,pnr_03_corners.rst
pnr_05,3_4_detail_place,27.4,0.0,-14.6,0.099,,11284,pnr_04_fences.rst
pnr_06,3_4_detail_place,41.1,0.0,-14.6,0.099,,11284,pnr_04_fences.rst
pnr_check_unconstrained,2_1_floorplan (stopped),,,,,,,pnr_flow_checks.rst
pnr_check_unmatched,2_1_floorplan (stopped),,,,,,,pnr_flow_checks.rst
pnr_check_macro,2_1_floorplan (stopped),,,,,,,pnr_flow_checks.rst
pnr_check_supply,2_6_pdn (stopped),,,,,,,pnr_flow_checks.rst
pnr_07,5_2_detail_route,,,,0,813,11755,pnr_07_route.rst
pnr_08,5_2_detail_route,53.9,0.0,-63.5,0,0,11855,pnr_07_route.rst
pnr_09,6_2_final,24.2,0.0,5.2,0,0,11855,pnr_07_route.rst
signoff_01,sign-off of pnr_09,41.7,0.0,3.6,0,74,11855,signoff_01_full.rst
pnr_10,6_2_final,45.5,0.0,5.1,0,0,11787,pnr_10_scan_enable.rst
pnr_11,5_1_global_route (stopped),-26.7,-107.1,4.9,0,,,pnr_10_scan_enable.rst
pnr_12,5_1_global_route (stopped),-626.9,-115014.0,4.3,0,,,pnr_10_scan_enable.rst
pnr_13,6_2_final,50.3,0.0,5.1,0,0,11786,pnr_10_scan_enable.rst
pnr_14,6_2_final,49.2,0.0,5.0,0,11,11810,pnr_10_scan_enable.rst
pnr_15,6_2_final,1.0,0.0,5.0,0,0,11779,pnr_10_scan_enable.rst
pnr_16,5_1_global_route (stopped),-32.6,-46.3,-27.0,0,,11704,pnr_10_scan_enable.rst
pnr_17,6_2_final,30.8,0.0,5.2,0,0,11811,pnr_10_scan_enable.rst
signoff_02,sign-off groups of pnr_17,40.2,0.0,4.1,0,0,11811,signoff_01_full.rst
signoff_03,whole sign-off of pnr_17,40.2,0.0,4.1,0,0,11811,signoff_03_full.rst
pnr_18,6_2_final,36.8,0.0,5.1,0,0,,pnr_18_ring_region.rst
signoff_04,whole sign-off of pnr_18,43.9,0.0,4.1,0,0,,signoff_04_full.rst
signoff_05,ir of pnr_18 at the M8 crossings,,,,,,,pnr_19_ir_feed.rst
pnr_19,6_2_final,4.2,0.0,5.1,0,0,11823,pnr_19_ir_feed.rst
signoff_06,ir of pnr_19 at the M8 crossings,,,,,,,pnr_19_ir_feed.rst
pnr_20,6_2_final (setup gate lifted),7.3,0.0,5.0,0,66,11841,pnr_20_sram_clock.rst
signoff_07,sign-off slack of pnr_20,15.0,0.0,4.4,0,66,11841,pnr_20_sram_clock.rst
pnr_21,6_2_final,12.7,0.0,6.4,0,35,11746,pnr_20_sram_clock.rst
signoff_08,sign-off slack of pnr_21,25.9,0.0,6.0,0,35,11746,pnr_20_sram_clock.rst
handoff_01,hand-off views of a trial 4-thread layout,7.3,0.0,5.0,,66,,handoff_01.rst
pnr_22,6_2_final,73.5,0.0,6.7,0,0,,pnr_25_merged.rst
signoff_09,sign-off slack and electrical of pnr_22,81.4,0.0,3.8,0,0,,pnr_25_merged.rst
pnr_23,6_2_final,61.0,0.0,6.0,0,0,11804,pnr_23_scan_enable_tree.rst
pnr_24,6_2_final,61.0,0.0,6.0,0,0,11804,pnr_23_scan_enable_tree.rst
signoff_10,sign-off slack and electrical of pnr_24,68.7,0.0,3.1,0,0,11804,pnr_23_scan_enable_tree.rst
pnr_25,6_2_final,95.6,0.0,6.7,0,0,11715,pnr_25_merged.rst
signoff_11,sign-off slack and electrical of pnr_25,95.3,0.0,6.6,0,0,11715,pnr_25_merged.rst
signoff_12,whole sign-off of pnr_25 (clean checkout),95.3,0.0,6.6,0,0,11715,pnr_26_ir_hotspot.rst
pnr_26,6_2_final,66.5,0.0,6.8,0,0,11706,pnr_26_ir_hotspot.rst
signoff_13,sign-off slack electrical ir goals of pnr_26,69.7,0.0,6.6,0,0,11706,pnr_26_ir_hotspot.rst
signoff_14,whole sign-off of pnr_26 (clean checkout of 1120f6c; recorded),69.7,0.0,6.6,0,0,11706,signoff_14_full.rst
signoff_15,whole sign-off of pnr_26 with the release bars (clean checkout of 7582382),69.7,0.0,6.6,0,0,11706,signoff_15_release.rst
handoff_02,hand-off views of pnr_26 (checkout of signoff_15),69.7,0.0,6.6,0,0,11706,handoff_02.rst
pnr_27,6_2_final (hold repaired on the global routes only; 3112 hold buffers),59.8,0.0,5.0,0,0,11706,pnr_27_hold_rounds.rst
pnr_28,6_2_final (port budgets read on the wires; 2286 hold buffers; sign-off +86.8/+4.7),76.6,0.0,5.3,0,0,11641,pnr_27_hold_rounds.rst
pnr_29,6_2_final (scan chains in location order; trial with RVT free to the repair; 1514 hold buffers),42.4,0.0,5.6,0,0,11635,pnr_29_scan_restitch.rst
pnr_29,6_2_final (scan chains ordered on the tree; same trial; 662 hold buffers),35.9,0.0,7.4,0,0,11544,pnr_29_scan_restitch.rst
pnr_30,6_2_final (RVT not read; restitched; 874 hold buffers),98.2,0.0,5.2,0,0,11523,pnr_30_vt_swap.rst
pnr_30,5_2_detail_route (RVT free to the repair; fill stopped without RVT fillers),57.3,0.0,8.0,,0,,pnr_30_vt_swap.rst
pnr_31,6_2_final (swap after the tree on placement estimates),32.4,0.0,6.7,0,0,11499,pnr_30_vt_swap.rst
pnr_32,6_2_final (swap inside the repair on the routes),44.9,0.0,8.0,0,0,11514,pnr_30_vt_swap.rst
pnr_33,6_2_final (logic swapped before the hold repair on the routes),29.3,0.0,6.2,0,0,11501,pnr_30_vt_swap.rst
pnr_34,6_2_final (flops swapped at placement; logic as pnr_33),33.9,0.0,6.0,0,0,11521,pnr_30_vt_swap.rst
pnr_35,6_2_final (clock-gated RTL; logic swapped after the last repair; sign-off +46.8/+2.4; logic power 19.42 mW),40.7,0.0,6.0,0,0,11510,pnr_30_vt_swap.rst
pnr_36,6_2_final (as pnr_35 without any swap),41.1,0.0,6.2,0,0,11517,pnr_30_vt_swap.rst
pnr_37,6_2_final (setup aim 45 ps),65.1,0.0,6.4,0,0,11492,pnr_37_setup_aim.rst
pnr_38,6_2_final (setup aim 45 ps and hold aim 9 ps; sign-off +66.4/+7.9),60.1,0.0,9.4,0,0,11523,pnr_37_setup_aim.rst
pnr_39,6_2_final (queue gate behind the lane gate; workload stopped on the netlist),77.3,0.0,9.8,0,0,11557,pnr_37_setup_aim.rst
pnr_40,6_2_final (pnr_38 built again; 1211 hold buffers),60.1,0.0,9.4,0,0,11523,pnr_37_setup_aim.rst
signoff_16,whole sign-off of pnr_40 (working tree of f9dff75; record not yet renewed),66.4,0.0,7.9,0,0,11523,signoff_17_full.rst
signoff_17,whole sign-off of pnr_40 (clean checkout of 8eda3e8; recorded),66.4,0.0,7.9,0,0,11523,signoff_17_full.rst
signoff_18,whole sign-off of pnr_40 with the release bars (clean checkout of 1bb6822),66.4,0.0,7.9,0,0,11523,signoff_18_release.rst
handoff_03,hand-off views of pnr_40 (checkout of signoff_18),66.4,0.0,7.9,0,0,11523,handoff_03.rst
eco1_01,eco1 final (clip-flag ECO on pnr_40; 162 cells added; 1225 hold buffers),59.8,0.0,9.4,0,0,11544,eco1_01_clip_flags.rst
signoff_19,whole sign-off of pnr_40 and eco1_01 (clean checkout of 75adcf6; recorded),66.1,0.0,7.9,0,0,11544,signoff_19_eco1.rst
handoff_04,hand-off views of eco1_01 (checkout of signoff_19),66.1,0.0,7.9,0,0,11544,handoff_04.rst
signoff_20,whole sign-off of pnr_40 and eco1_01 with the release bars (clean checkout of 23fc4fb),66.1,0.0,7.9,0,0,11544,signoff_20_release.rst
signoff_21,whole sign-off of pnr_40 and eco1_01 for release 1.3 (clean checkout of b9c28f2; recorded),66.1,0.0,7.9,0,0,11544,signoff_21_record.rst
handoff_05,hand-off views of eco1_01 with shift models and integration trial (checkout of signoff_21),66.1,0.0,7.9,0,0,11544,handoff_05.rst
signoff_22,whole sign-off of pnr_40 and eco1_01 with the release bars for release 1.3 (clean checkout of b9c28f2),66.1,0.0,7.9,0,0,11544,signoff_22_release.rst
grade_01a,5_1_global_route (1.25 GHz trial; clip flags without a region; clock skew 150 ps),-219.7,-36183.9,-376.4,,,,grade_01_trial.rst
grade_01b,6_2_final (1.25 GHz trial; clip flags in the dump region),46.8,0.0,9.0,0,0,11699,grade_01_trial.rst
g1,sign-off timing checks of grade_01b (working tree),51.0,0.0,8.8,0,0,11699,grade_01_trial.rst
g_full1,whole sign-off of grade_01b (working tree; equiv and rtl fail: restitch moved functional loads),51.0,0.0,8.8,0,0,11699,grade_01_trial.rst
grade_01c,6_2_final (restitch mended),49.9,0.0,9.0,0,0,11715,grade_01_trial.rst
g_full2,whole sign-off of grade_01c (working tree; IR goal missed: 10.2 mV VDD),53.3,0.0,8.9,0,0,11715,grade_03_grid.rst
grade_02a,5_1_global_route (station pins and skid gate early 15-30 ps at SS),44.5,0.0,9.2,0,,,grade_02_port_hold.rst
grade_02b,5_1_global_route (station pins 20-30 ps and skid 8-16 ps early at FF),46.3,0.0,9.0,0,,,grade_02_port_hold.rst
grade_02c,5_1_global_route (station pins 12-18 ps and skid 3-8 ps early at FF),44.7,0.0,9.3,0,,11718,grade_02_port_hold.rst
grade_03a,6_2_final (M7 straps 0.816 um and SRAM straps 1.488 um; IR 7.64 mV; deck M7.W.2 62 markers),45.4,0.0,9.0,0,62,11717,grade_03_grid.rst
grade_03b,6_2_final (M7 straps 0.640 um and SRAM straps 1.488 um; IR 8.23 mV),33.5,0.0,9.0,0,0,11740,grade_03_grid.rst
grade_03c,6_2_final (grade_03b with setup repair aimed at 48 ps; final DEF b56293fc),60.1,0.0,9.3,0,0,11674,grade_03_grid.rst
g_full3,whole sign-off of grade_03c (working tree at 79e47f4; all pass but record),69.1,0.0,9.2,0,0,11674,grade_03_grid.rst
grade_02d,5_2_detail_route (station inputs held out of the global-route hold repair; 4 threads; 1013 hold cells),54.4,0.0,9.2,0,0,,grade_02_port_hold.rst
grade_02e,6_2_final (HB delay cells freed for repair; 4 threads; 670 hold cells),40.6,0.0,9.0,0,0,,grade_02_port_hold.rst
signoff_23,whole sign-off of pnr_40 eco1_01 and grade_03c for release 1.4 (clean checkout of 79e47f4; recorded),69.1,0.0,9.2,0,0,11674,signoff_23_record.rst
handoff_06,hand-off views of eco1_01 and grade_03c (checkout of signoff_23),69.1,0.0,9.2,0,0,11674,handoff_06.rst
signoff_24,whole sign-off of pnr_40 eco1_01 and grade_03c with the release bars for release 1.4 (clean checkout of e28652b),69.1,0.0,9.2,0,0,11674,signoff_24_release.rst
grade_02f,6_2_final (HB delay cells freed for the global-route hold repair alone; from the clock-tree database of grade_03c; 4 threads; 772 hold cells),60.5,0.0,9.4,0,0,11617,grade_02_port_hold.rst
grade_04,6_2_final (make grade-final at c07d0e3 with the HB delay cells in the global-route hold repair; 772 hold cells; final DEF 0d551a44),60.5,0.0,9.4,0,0,11617,grade_02_port_hold.rst
signoff_25,whole sign-off of pnr_40 eco1_01 and grade_04 for release 1.4.1 (clean checkout of c07d0e3; recorded),68.9,0.0,7.2,0,0,11617,signoff_25_record.rst
handoff_07,hand-off views of eco1_01 and grade_04 (checkout of signoff_25),68.9,0.0,7.2,0,0,11617,handoff_07.rst
signoff_26,whole sign-off of pnr_40 eco1_01 and grade_04 with the release bars for release 1.4.1 (clean checkout of bf805ee),68.9,0.0,7.2,0,0,11617,signoff_26_release.rst
spares_01,5_1_global_route (stopped: spares held through the first legalizing; leaf buffers up to 146 um from their registers; commit bad2519),-325.6,-24883.6,-282.1,0,,12145,spares_01_stage.rst
spares_02a,6_2_final (1.0 GHz at ce5236a: 45 spare modules legalized with the logic; SRAM taps with series buffers; 618 hold cells; final DEF dca654e9),71.4,0.0,9.1,0,0,11551,spares_02_ports.rst
spares_02b,6_2_final (1.25 GHz at ce5236a with HB2xp67 and larger in the hold repair; 780 hold cells; final DEF fe15f75c),53.7,0.0,9.0,0,0,11725,spares_02_ports.rst
signoff_27,whole sign-off of both grades with their spare modules for release 1.5 (clean checkout of 7a3df48; recorded; final DEFs dca654e9 and fe15f75c),80.9,0.0,6.5,0,0,11551,signoff_27_record.rst
handoff_08,hand-off views of both grades of release 1.5 (checkout of signoff_27; spare-cell lists; 22 of 22 broken copies caught each),80.9,0.0,6.5,0,0,11551,handoff_08.rst
signoff_28,whole sign-off of both grades with the release bars for release 1.5 (clean checkout of 6f54fed; final DEFs dca654e9 and fe15f75c),80.9,0.0,6.5,0,0,11551,signoff_28_release.rst
eco_trial_01,eco_metal final (clip-window trial on a copy of spares_02a: 54 spare cells joined by metal; no cell added or moved; final DEF fec5663d; not released),61.0,0.0,7.3,0,0,11551,eco_trial_01.rst
tag_01,eco_metal final (splice rehearsal of the configuration tag on a copy of the 1.25 GHz release 1.5 layout; seven variants; kept splice through the output flops' scan inputs; not released),44.9,0.0,9.0,0,0,11725,tag_01_rehearsal.rst
tag_02a,eco_metal final (configuration tag by metal alone on the 1.0 GHz release 1.5 layout; 74 spares in 14 modules; final DEF 05898320; sign-off setup +80.7 hold +6.5),68.5,0.0,9.1,0,0,11551,tag_02_change.rst
tag_02b,eco_metal final (configuration tag by metal alone on the 1.25 GHz release 1.5 layout; 74 spares in 14 modules; final DEF fef1c912; sign-off setup +51.0 hold +7.8),44.9,0.0,7.8,0,0,11725,tag_02_change.rst
handoff_09,hand-off views of both grades of release 1.6 (working tree of cac6aa1 and record checkout of signoff_29 on the layouts of tag_02; 74 spares used; 24 of 24 broken copies caught each),80.7,0.0,6.5,0,0,11551,handoff_09.rst
tag_03,bench of the patched copy (16 of 16 items; four ordering assertions each seen to fire; mutants 27 of 30 and 15 of 20; no survivor in the tag logic),,,,,,,tag_03_bench.rst
signoff_29,whole sign-off of four configurations: release 1.5 of both grades and their release 1.6 changes (clean checkout of 880a5b9; recorded; final DEFs dca654e9 fe15f75c 05898320 fef1c912),51.0,0.0,6.5,0,0,11551,signoff_29_record.rst
signoff_30,whole sign-off of four configurations with the release bars: release 1.5 of both grades and their release 1.6 changes (clean checkout of 30d38b6; final DEFs dca654e9 fe15f75c 05898320 fef1c912),51.0,0.0,6.5,0,0,11551,signoff_30_release.rst
share_01,bench at three lanes on the patched copy (16 of 16 items; intervals at their bounds on six mixes; queue at most 2 entries and wait at most 3 cycles; seven broken copies caught),,,,,,,share_01_bench.rst
share_02,mutants of xeng-l3 (27 of 30 and 12 of 20; control below its bar; survivors argued) and of its sharing units (25 of 30 then 28 of 30 with better tests; 19 of 20),,,,,,,share_02_mutants.rst
l3_01,2_3_regions (xeng-l3: first synthesis at LANES = 3 of the lane-sharing RTL; 63378 cells; core 198.018 x 123.930 um at 0.520),,,,,,12750,l3_01_outline.rst
l3_02a,4_1_cts (xeng-l3 with the regions in place for the tree: clk skew 178.3 ps; global routes overflowed),-1064.6,-283425.1,-62.4,0.15,,,l3_02_trees.rst
l3_02b,6_2_final (xeng-l3 with the regions lifted for the tree; outline 198.072 um; not kept),63.5,0.0,9.2,0,0,,l3_02_trees.rst
l3_02c,6_2_final (xeng-l3 at 198.018 um with the control region as a column; 3080 router violations),-13.0,-53.5,6.9,0,3080,,l3_02_trees.rst
l3_03,6_2_final (xeng-l3 first full pass; final DEF 8c9b741e; sign-off setup +71.9 hold +6.8; electrical failed on slew and port buffers),50.1,0.0,9.1,0,0,14893,l3_03_first_pass.rst
l3_04,6_2_final (xeng-l3 with the regions lifted for every repair; final DEF d89de51d; sign-off setup +91.7 hold +9.5; no electrical miss),86.4,0.0,10.0,0,0,14658,l3_04_repair_regions.rst
signoff_31,whole sign-off of the four released configurations with --record (clean checkout of fa7652e; final DEFs dca654e9 fe15f75c 05898320 fef1c912; stopped at the derivative's part),51.0,0.0,6.5,0,0,11551,signoff_31_record.rst
signoff_32,recorded sign-off of xeng-l3 (clean checkout of 118ebfc; final DEF d89de51d; SIGNOFF OPEN on the control mutants),91.7,0.0,9.5,0,0,14658,signoff_32_l3.rst
l3_05a,6_2_final (xeng-l3 with the read slots and the join rule of l3_04; global routes 18 over capacity east of the dump region; 88 router violations; 983 hold buffers; sign-off not run),80.9,0.0,10.1,18,88,14673,l3_05_read_slots.rst
l3_05,6_2_final (xeng-l3 with the read slots and reset-merged cells joined to their unit; final DEF abb088f9; 87 gcell edges over adjusted capacity with free tracks; 1389 hold buffers),72.3,0.0,9.8,0,0,14685,l3_05_read_slots.rst
hold_01,project checks of the four released layouts with the station-input hold bound (394 and 463 of at most 605; bad input fails at 1000 and 1069),,,,,,,hold_01_station_bound.rst
signoff_33,recorded sign-off of xeng-l3 with the read slots (clean checkout of 918e74c; final DEF abb088f9; SIGNOFF OPEN on the control mutants),78.9,0.0,9.2,0,0,14685,signoff_33_l3.rst
