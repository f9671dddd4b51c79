run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,record
harmonic_first_placement,blff_harmonic,detailed placement,0.920,0.000,0.623,not routed,not routed,140097,harmonic_first_placement.rst
top_first_placement,blff_top,detailed placement,0.581,0.000,0.487,not routed,not routed,136455,top_first_placement.rst
top_plain_channels,blff_top,detailed placement,2.177,0.000,0.220,4474,not routed,132182,top_plain_channels.rst
cell_count,blff_harmonic,synthesis,-1.600,-83.691,not timed,not routed,not routed,125138,cell_count.rst
