run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,record
harmonic_first_placement,blff_harmonic,detailed placement,0.920,0.000,0.623,not routed,not routed,140097,harmonic_first_placement.rst
top_first_placement,blff_top,detailed placement,0.581,0.000,0.487,not routed,not routed,136455,top_first_placement.rst
top_plain_channels,blff_top,detailed placement,2.177,0.000,0.220,4474,not routed,132182,top_plain_channels.rst
cell_count,blff_harmonic,synthesis,-1.600,-83.691,not timed,not routed,not routed,125138,cell_count.rst
harmonic_routed_first,blff_harmonic,GDS and sign-off,0.886,0.000,0.135,4,1,143450,harmonic_routed.rst
harmonic_routed,blff_harmonic,GDS and sign-off,0.815,0.000,0.137,5,0,143685,harmonic_routed.rst
top_outline,blff_top,global route,1.378,0.000,0.362,23824,not routed,131770,top_outline.rst
top_channel_feeds,blff_top,global route,0.680,0.000,0.344,511,not routed,142472,top_channel_feeds.rst
harmonic_breakpoint_pins,blff_harmonic,GDS and sign-off,0.749,0.000,0.140,2,0,142577,top_routed.rst
top_routed,blff_top,GDS and sign-off,1.758,0.000,0.108,22,0,138280,top_routed.rst
harmonic_clock_diode,blff_harmonic,GDS and sign-off,0.752,0.000,0.137,1,0,142574,top_routed.rst
top_read_data_bands,blff_top,GDS and sign-off (not kept),0.534,0.000,0.168,416,0,not recorded,top_read_data_bands.rst
top_forwarded_clocks,blff_top,sign-off timing groups on the routed top,1.758,0.000,0.108,as top_routed,as top_routed,as top_routed,top_forwarded_clocks.rst
top_station_trial_t1,blff_top,global route at placement,2.863,0.000,0.421,646,not routed,169391,top_station_trial.rst
top_station_trial_t3,blff_top,global route at placement,2.000,0.000,0.290,184,not routed,163199,top_station_trial.rst
top_station_trial_t2,blff_top,routed; sign-off electrical slack clocks,2.897,0.000,0.107,9,0,141040,top_station_trial.rst
top_stations_routed,blff_top,GDS and sign-off (levels goals record failed),2.299,0.000,0.079,9,0,125981,top_stations_routed.rst
top_clock_trunk,blff_top,routed; flat clock and timing checks,2.156,0.000,0.157,26,0,not recorded,top_clock_trunk.rst
top_clock_trunk_seed2,blff_top,routed; flat clock check,2.932,0.000,0.090,27,0,not recorded,top_clock_trunk.rst
top_clock_trunk_density,blff_top,routed; flat clock check,2.148,0.000,0.161,69,0,not recorded,top_clock_trunk.rst
top_builder_tree_seed1,blff_top,routed; flat clock and timing checks,2.134,0.000,0.093,25,0,not recorded,top_clock_trunk.rst
top_builder_tree_seed2,blff_top,routed; flat clock check,2.585,0.000,0.166,68,0,not recorded,top_clock_trunk.rst
top_builder_tree_density,blff_top,routed; flat clock check,1.902,0.000,0.167,46,0,not recorded,top_clock_trunk.rst
top_release,blff_top,"GDS and sign-off from a clean clone (SIGNOFF OPEN, goals open)",2.197,0.000,0.145,9,0,123674,top_release.rst
top_release_seed2,blff_top,routed (placement seed 2; own clock check),2.334,0.000,0.139,not recorded,0,not recorded,top_release.rst
top_release_dens45,blff_top,routed (placement density 0.45; own clock check),2.404,0.000,0.179,not recorded,0,not recorded,top_release.rst
release_1_0_1,blff_top,GDS and sign-off from a clean clone (SIGNOFF PASS at both levels; release runs pass),2.197,0.000,0.145,9,0,123674,release_1_0_1.rst
eco_copy_whole,blff_top_drive_saturation,ECO routed and repaired (cones copied whole at their pins' mean; slew up to 16 ns),-13.161,-275.981,0.153,not recorded,not recorded,not recorded,eco_drive_saturation.rst
eco_nearest_leaf,blff_top_drive_saturation,ECO to GDS (new flops on the nearest clock leaves; flat setup -0.020 ns; sign-off timing groups pass),0.205,0.000,0.118,not recorded,not run,not recorded,eco_drive_saturation.rst
eco_fanin_leaf8,blff_top_drive_saturation,ECO to GDS and sign-off (eight new flops a leaf; SIGNOFF FAIL on clocks: slew 153 ps),0.357,0.000,0.077,not recorded,0,132780,eco_drive_saturation.rst
eco_drive_saturation,blff_top_drive_saturation,ECO to GDS and sign-off in the working tree (SIGNOFF PASS),0.116,0.000,0.082,not recorded,0,132678,eco_drive_saturation.rst
release_1_1,blff_top_drive_saturation,GDS and sign-off of three designs from a clean clone (SIGNOFF PASS for each),0.116,0.000,0.082,not recorded,0,132678,release_1_1.rst
rtl12_top,blff_top,routed with DRIVE_STATUS in the RTL and no spare cells (SIGNOFF FAIL: electrical on a feed repeater's slew; run stopped before drc),not recorded,not recorded,not recorded,not recorded,not run,not recorded,release_1_2.rst
rtl12_top_b,blff_top,routed with DRIVE_STATUS in the RTL and no spare cells (SIGNOFF FAIL: drc npc.2; levels and record before the new record),2.039,0.000,0.092,not recorded,1,130040,release_1_2.rst
spares_harmonic,blff_harmonic,routed with spare cells (SIGNOFF PASS; figures recorded),0.819,0.000,0.118,not recorded,0,146073,release_1_2.rst
spares_top,blff_top,routed with spare cells (SIGNOFF FAIL: electrical on two clock trunk nets' slew),1.718,0.000,0.100,not recorded,0,139990,release_1_2.rst
spares_top_trunk,blff_top,routed with spare cells and the north strip's trunk node (SIGNOFF PASS; figures recorded),1.521,0.000,0.168,not recorded,0,139256,release_1_2.rst
release_1_2_trunk_node,blff_top,GDS and sign-off from a clean clone of d913f20 with the north strip trunk node (SIGNOFF PASS at both levels; release runs pass; superseded),1.521,0.000,0.168,not recorded,0,139256,release_1_2.rst
spares_top_spacing,blff_top,routed with spare cells and the trunk of release 1.0.1 with met5 spacing (SIGNOFF FAIL: record alone; then recorded and SIGNOFF PASS),1.746,0.000,0.119,not recorded,0,139874,release_1_2.rst
release_1_2,blff_top,GDS and sign-off from a clean clone of d966528 (SIGNOFF PASS at both levels; release runs pass),1.746,0.000,0.119,not recorded,0,139874,release_1_2.rst
capture_on_release_1_2,blff_top,release 1.2's routed top timed with the scan_capture constraints (slack FAIL: capture hold on the register port's crossings),1.746,0.000,-0.144,not recorded,0,139874,release_1_3.rst
capture_top,blff_top,routed with the capture hold repair in the working tree (SIGNOFF PASS with --record in three modes),1.762,0.000,0.098,not recorded,0,140313,release_1_3.rst
release_1_3,blff_top,GDS and sign-off from a clean clone of c6946f9 (SIGNOFF PASS at both levels in three modes; release runs pass),1.762,0.000,0.098,not recorded,0,140313,release_1_3.rst
trigger_edge_study,blff_top,"study of the trigger edge change on release 1.3's routed top: 13 spares mapped, the mapping equal to the patched RTL in all 262,144 cases, not routed",1.762,0.000,0.098,not routed,not routed,140313,trigger_edge_study.rst
trigger_edge_top,blff_top_trigger_edge,"metal-only change routed on release 1.3's top in the working tree (SIGNOFF PASS with --record after the partition's sign-off, commit 5eaf457)",1.762,0.000,0.098,4 at global route; rerouted with 69 neighbours,0,140313,release_1_4.rst
release_1_4,blff_top_trigger_edge,GDS and sign-off from a clean clone of 5eaf457 (SIGNOFF PASS at three levels in three modes; release runs pass),1.762,0.000,0.098,not recorded,0,140313,release_1_4.rst
top_fold_first,blff_top,"routed from the folded RTL in the working tree (SIGNOFF FAIL: electrical, 2 pins over the slew limit; record)",0.425,0.000,0.049,96 at global route; rerouted,0,151270,release_1_5.rst
top_fold_slew,blff_top,"routed with a second slew repair on the routed wires in the working tree (SIGNOFF FAIL: record only)",0.425,0.000,0.049,96 at global route; rerouted,0,151470,release_1_5.rst
release_1_3_rebuilt,blff_top,"release 1.3 laid out again from commit c6946f9 in a separate build, DEF aadf8ffac9c3 as released, not signed off",1.762,0.000,0.098,29 at global route; rerouted,not signed off,140313,release_1_5.rst
top_margin_grt,blff_top,"global route from the first run's placement with the setup repair after the tree aiming at 2.0 ns (estimated slack)",0.830,0.000,0.010,45 at global route; rerouted,not routed,133551,release_1_5.rst
top_fold_margin,blff_top,"routed with the setup repair after the tree aiming at 2.0 ns in the working tree (SIGNOFF PASS with --record)",1.179,0.000,0.077,45 at global route; rerouted,0,143458,release_1_5.rst
release_1_5,blff_top,"GDS and sign-off from a clean clone of 32892e6 (SIGNOFF PASS at both levels in three modes, records compared; release runs pass)",1.179,0.000,0.077,45 at global route; rerouted,0,143458,release_1_5.rst
spare_gates_harmonic,blff_harmonic,"routed with the spare flops below one spare clock gate, commit 2e6d70a (SIGNOFF FAIL: record alone, on power_mw and exceptions)",0.876,0.000,0.102,0,0,146485,spare_gate_trial.rst
spare_gates_top,blff_top,"routed with 11 spare clock gates and the SRAM gates of b6d712e, commit 2e6d70a (SIGNOFF FAIL: record, and levels on the partition's record)",2.740,0.000,0.090,50 at global route; rerouted,0,147012,spare_gate_trial.rst
spare_gate_trial,blff_top,"trial metal-only change on spare_gates_top opening spare_gate_east_south_core, 4 nets routed again, timed in three modes at ss and ff, not signed off",2.605,0.000,0.099,not global routed again,0,147012,spare_gate_trial.rst
top_clock_power,blff_top,"routed and signed off in the working tree: SRAM gates beside their pins with pads behind the gates, repair buffer strings removed, planned core reset lines, leaf slew aim 0.19 ns (SIGNOFF FAIL on record alone; own cells 8.187 mW, power_mw 67.315)",2.541,0.000,0.085,97 at global route; rerouted,0,145608,top_clock_power.rst
power_breakdown_1_6,blff_top,"power breakdown of run release_1_6's routed levels (partition DEF 5eab8e539936, top DEF f5c6e43c847d) on the workload at tt_025C_1v80, commit 534a57f; own cells 7.020 mW against sign-off's 6.975, partition 6.739 against 6.632, not a layout run",2.416,0.000,0.035,not recorded,0,144348,power_breakdown_1_6.rst
release_1_6,blff_top,"GDS and sign-off from a clean clone of 534a57f (SIGNOFF PASS at both levels in three modes with the power goals, records compared; release runs pass)",2.416,0.000,0.035,86 at global route; rerouted,0,144348,release_1_6.rst
rtl_10ns,blff_harmonic,"routed at 10 ns with the RTL of commit 4a639d0, sign-off power and slack only (power_mw 6.658, func_fast setup at ss_100C_1v60)",0.290,0.000,0.099,24 at global route; rerouted,0,159562,rtl_10ns.rst
power_100mhz,blff_top,"power breakdown at 100 MHz beside 75 MHz, static drop at both and SRAM read times on the func_fast layouts of 648c31c (partition DEF 55045d6ee19a, top DEF 5f25921201a4), commit 7b38431; top 75.225 mW at 100 MHz, 66.130 at 75 MHz, core drop 0.216%, latest SRAM read 2.193 ns; not a layout run, not signed off",0.231,0.000,0.180,not recorded,not recorded,not recorded,power_100mhz.rst
release_1_7,blff_top,"GDS and sign-off from a clean clone of a751795 (SIGNOFF PASS at both levels in four modes with the power goals, records compared; release runs pass; 100 MHz power, IR and SRAM read times reported)",0.707,0.000,0.092,66 at global route; rerouted,0,150345,release_1_7.rst
flat_gap,blff_harmonic,"flat timing of u_harm2 vector_q to scaled_i three ways on release 1.7's layouts (the gap is the extractor, not the context); flat and hand-off extraction made as sign-off's; partition rebuilt from the floorplan with a 0.30 ns repair margin, sign-off slack and placement only",0.548,0.000,0.100,8 at global route; rerouted,0,158180,flat_gap.rst
area_breakdown_1_6_13ns,blff_harmonic,"routed: release 1.6's RTL at 13.333 ns through the flow of commit 270b97d in func, the DEF equal to release 1.6's signed-off one (5eab8e539936), medium synthesis effort, no sign-off",1.103,0.000,0.107,none reported,0,152157,area_breakdown.rst
area_breakdown_1_6_10ns,blff_harmonic,"routed: release 1.6's RTL at 10 ns through the flow of commit 270b97d in func_fast, the DEF equal to run trial_10ns's (55045d6ee19a), medium synthesis effort, no sign-off",0.262,0.000,0.113,none reported,0,161964,area_breakdown.rst
area_breakdown_1_6_13ns_max,blff_harmonic,"routed: release 1.6's RTL at 13.333 ns through the flow of commit 9b22e32 in func, highest synthesis effort and 0.30 ns repair margin, no sign-off",0.940,0.000,0.079,22 at global route; rerouted,0,152319,area_breakdown.rst
area_breakdown_1_6_10ns_max,blff_harmonic,"routed: release 1.6's RTL at 10 ns through the flow of commit 9b22e32 in func_fast, highest synthesis effort and 0.30 ns repair margin, no sign-off",0.394,0.000,0.105,100 at global route; rerouted,0,161262,area_breakdown.rst
rtl_area,blff_harmonic,"routed at 10 ns with the RTL of commit da2659e, synthesized 124,313.0 um2 (49.6% at the floorplan), repair margin 0.10 ns after the tree; sign-off power only (power_mw 6.568), flat func_fast at the maximum RC -0.063 ns",0.096,0.000,0.111,39 at global route; rerouted,0,152306,rtl_area.rst
rtl_area_margin,blff_harmonic,"routed at 10 ns with the RTL of commit da2659e and a 0.30 ns repair margin after the tree in an uncommitted copy of the settings; sign-off slack and electrical only (func_fast setup at ss +0.474 ns), flat func_fast at the maximum RC +0.240 ns",0.337,0.000,0.117,not recorded,0,153073,rtl_area.rst
rtl_area_release_settings,blff_harmonic,"routed at 10 ns with the RTL of commit da2659e at commit 1073db6 (highest synthesis effort, 0.30 ns repair margin after the tree), synthesized 122,017.0 um2 (48.751% at the floorplan); sign-off slack, electrical and power only (func_fast setup at ss +0.635 ns, power_mw 6.373), flat func_fast +0.458 ns and +0.634 ns at the maximum RC",0.458,0.000,0.121,none reported,0,152330,rtl_area.rst
top_skew_share,blff_top,"top rebuilt on 9b22e32 with the spare gates split and fed from the trunk and a clock balance stage on the routed top; top skew 0.127 ns on the kit extraction (0.491 before), sign-off slack, electrical and clocks only; second placement 0.165 ns; not signed off whole",0.519,0.000,0.101,57 at global route; rerouted,0,not recorded,top_skew_share.rst
release_1_8,blff_top,"GDS and sign-off from a clean clone of 7eb6fba (SIGNOFF PASS at both levels in four modes with the power goals and the partition's func_fast goal, records compared; release runs pass; partition at 48.751% starting utilization; 100 MHz power, IR and SRAM read times reported)",0.986,0.000,0.089,n/a,0,152511,release_1_8.rst
top_256_floorplan,blff_top_256,"placement, global and detailed route of the derivative's floorplan on a trial netlist and on its own synthesis with two sets of regions; the first missed func_fast setup by 0.291 ns after the ECO stages, the second stopped in the slew repair on routed wires; 45.4599% at the floorplan",1.182,0.000,0.274,507 after the tree,0,144099,top_256_floorplan.rst
top_256_routed,blff_top_256,"GDS of the derivative on the settings of 64302b6 and the constraints of 08153ff (routed DEF f6ad6978dc6c); sign-off slack and electrical only (func_fast setup at ss +0.682 ns, hold +0.067 ns)",0.682,0.000,0.067,18 after the tree,0,142190,top_256_routed.rst
release_1_9,blff_top_256,"GDS and sign-off of three levels from a clean clone of fccff73 (SIGNOFF PASS at blff_harmonic, blff_top and blff_top_256 in four modes with --release and records compared; every own check of both tops passes; blff_top and the partition on release 1.8's routed DEFs)",0.682,0.000,0.067,n/a,0,137383,release_1_9.rst
pll_halo,blff_top,"GDS of the base with the PLL 20.40 um from the west edge and 23.20 um from the north edge, its whole halo in the die, on the RTL of 6bee9b4 (routed DEF 056a76703cba); sign-off slack and electrical only (func_fast setup at ss +0.649 ns, hold +0.051 ns); PLL layout check passes, and fails on release 1.9's top on the halo alone",0.649,0.000,0.051,8 at placement; 7 after the tree,0,162436,pll_halo.rst
pll_halo,blff_top_256,"GDS of the derivative with the PLL at 20.40, 1,482.40 um and setup repaired on the routed wires (routed DEF d8e312c8af43); sign-off slack and electrical only (func and func_fast setup at ss +0.145 ns, hold +0.082 ns); the same RTL on release 1.9's floorplan stopped at the capture ECO stage at -0.869 ns",0.145,0.000,0.082,741 at placement; 48 after the tree,0,147175,pll_halo.rst
release_1_10,blff_top_256,"GDS and sign-off of three levels from a clean clone of 8a105a7 (SIGNOFF PASS at blff_harmonic, blff_top and blff_top_256 in four modes with --release and records compared; every own check of both tops passes; blff_top setup +0.649 ns, hold +0.051 ns; partition on release 1.8's routed DEF)",0.145,0.000,0.082,n/a,0,147175,release_1_10.rst
antenna_gate_area,blff_top,"GDS of both tops on partition views that state the real gate areas, SRAM and PLL LEFs with 0.06 um2 on each input (routed DEFs 49f0642b7ba1 and 35e2a30ad972); whole sign-off of the three levels in the working build (SIGNOFF PASS, tops with --record); sign-off antenna on the new views fails release 1.10 routed tops on 11 and 20 nets",0.535,0.000,0.093,n/a,0,148985,antenna_gate_area.rst
antenna_gate_area,blff_top_256,"GDS of the derivative with a clock pad mended to clkbuf_4 for slew and setup repaired after every slew repair on the routed wires (routed DEF 35e2a30ad972); whole sign-off in the working build (SIGNOFF PASS with --record)",0.151,0.000,0.091,n/a,0,148541,antenna_gate_area.rst
release_1_11,blff_top_256,"GDS and sign-off of three levels from a clean clone of bb86cc1 (SIGNOFF PASS at blff_harmonic, blff_top and blff_top_256 in four modes with --release and records compared; every own check of both tops passes; blff_top setup +0.535 ns, hold +0.093 ns; derivative routed DEF 2829424c3341; partition on release 1.8's routed DEF); a first run from 205b4a4 failed the derivative flat capture hold by 0.007 ns",0.151,0.000,0.091,n/a,0,148779,release_1_11.rst
