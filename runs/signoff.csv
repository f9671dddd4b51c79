name,figure,value
blff_harmonic,bench_cycles,11006
blff_harmonic,bench_drive_words_per_kcycle,1000
blff_harmonic,bench_gain_updates_per_kcycle,62.5
blff_harmonic,bench_image_rejection_db,70.4
blff_harmonic,bench_neighbour_rejection_db,49.3
blff_harmonic,cell_area_um2,142577
blff_harmonic,core_area_um2,259179
blff_harmonic,die_area_um2,271300
blff_harmonic,excepted_endpoints,1576
blff_harmonic,exceptions,6
blff_harmonic,hold_slack_ns,0.139661
blff_harmonic,max_delays_ns,10
blff_harmonic,period_ns,13.333
blff_harmonic,power_mw,7.0022
blff_harmonic,setup_slack_ns,0.748565
blff_harmonic,synth_cells,12956
blff_harmonic,timed_endpoints,7881
blff_harmonic,wire_length_um,461125
