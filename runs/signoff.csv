name,figure,value
blff_harmonic,bench_cycles,12941
blff_harmonic,bench_drive_words_per_kcycle,1000
blff_harmonic,bench_gain_updates_per_kcycle,62.5
blff_harmonic,bench_image_rejection_db,70.4
blff_harmonic,bench_neighbour_rejection_db,49.3
blff_harmonic,cell_area_um2,147994
blff_harmonic,core_area_um2,259179
blff_harmonic,die_area_um2,271300
blff_harmonic,excepted_endpoints,1720
blff_harmonic,exceptions,10
blff_harmonic,hold_slack_ns,0.12002
blff_harmonic,max_delays_ns,17.5
blff_harmonic,period_ns,13.333
blff_harmonic,power_mw,6.37339
blff_harmonic,setup_slack_ns,0.63487
blff_harmonic,synth_cells,14086
blff_harmonic,timed_endpoints,15066
blff_harmonic,wire_length_um,478172
blff_top,bench_cycles,12941
blff_top,bench_drive_words_per_kcycle,1000
blff_top,bench_gain_updates_per_kcycle,62.5
blff_top,bench_image_rejection_db,70.4
blff_top,bench_neighbour_rejection_db,49.3
blff_top,cell_area_um2,148985
blff_top,core_area_um2,4.41905e+06
blff_top,die_area_um2,4.51095e+06
blff_top,die_aspect,1.58616
blff_top,excepted_endpoints,2580
blff_top,exceptions,26
blff_top,hold_slack_ns,0.092679
blff_top,max_delays_ns,17.5
blff_top,own_cells_power_mw,7.16245
blff_top,period_ns,40
blff_top,power_mw,63.2141
blff_top,setup_slack_ns,0.534828
blff_top,synth_cells,4637
blff_top,timed_endpoints,15700
blff_top,wire_length_um,1.68335e+06
blff_top_256,bench_cycles,72608
blff_top_256,bench_drive_words_per_kcycle,1000
blff_top_256,bench_gain_updates_per_kcycle,62.5
blff_top_256,bench_image_rejection_db,70.4
blff_top_256,bench_neighbour_rejection_db,49.3
blff_top_256,cell_area_um2,148779
blff_top_256,core_area_um2,3.40393e+06
blff_top_256,die_area_um2,3.48285e+06
blff_top_256,die_aspect,1.28613
blff_top_256,excepted_endpoints,2592
blff_top_256,exceptions,26
blff_top_256,hold_slack_ns,0.090526
blff_top_256,max_delays_ns,17.5
blff_top_256,own_cells_power_mw,6.66582
blff_top_256,period_ns,40
blff_top_256,power_mw,62.6686
blff_top_256,setup_slack_ns,0.150526
blff_top_256,synth_cells,4625
blff_top_256,timed_endpoints,15554
blff_top_256,wire_length_um,1.58031e+06
blff_top_drive_saturation,bench_cycles,12941
blff_top_drive_saturation,bench_drive_words_per_kcycle,1000
blff_top_drive_saturation,bench_gain_updates_per_kcycle,62.5
blff_top_drive_saturation,bench_image_rejection_db,70.4
blff_top_drive_saturation,bench_neighbour_rejection_db,49.3
blff_top_drive_saturation,cell_area_um2,132678
blff_top_drive_saturation,core_area_um2,4.41905e+06
blff_top_drive_saturation,die_area_um2,4.51095e+06
blff_top_drive_saturation,die_aspect,1.58616
blff_top_drive_saturation,excepted_endpoints,2027
blff_top_drive_saturation,exceptions,23
blff_top_drive_saturation,hold_slack_ns,0.081825
blff_top_drive_saturation,max_delays_ns,10
blff_top_drive_saturation,period_ns,40
blff_top_drive_saturation,power_mw,84.6289
blff_top_drive_saturation,setup_slack_ns,0.116107
blff_top_drive_saturation,synth_cells,4357
blff_top_drive_saturation,timed_endpoints,7611
blff_top_drive_saturation,wire_length_um,1.57838e+06
blff_top_trigger_edge,bench_cycles,12941
blff_top_trigger_edge,bench_drive_words_per_kcycle,1000
blff_top_trigger_edge,bench_gain_updates_per_kcycle,62.5
blff_top_trigger_edge,bench_image_rejection_db,70.4
blff_top_trigger_edge,bench_neighbour_rejection_db,49.3
blff_top_trigger_edge,cell_area_um2,140313
blff_top_trigger_edge,core_area_um2,4.41905e+06
blff_top_trigger_edge,die_area_um2,4.51095e+06
blff_top_trigger_edge,die_aspect,1.58616
blff_top_trigger_edge,excepted_endpoints,2036
blff_top_trigger_edge,exceptions,24
blff_top_trigger_edge,hold_slack_ns,0.097944
blff_top_trigger_edge,max_delays_ns,10
blff_top_trigger_edge,period_ns,40
blff_top_trigger_edge,power_mw,88.9413
blff_top_trigger_edge,setup_slack_ns,1.76181
blff_top_trigger_edge,synth_cells,4319
blff_top_trigger_edge,timed_endpoints,11287
blff_top_trigger_edge,wire_length_um,1.65918e+06
