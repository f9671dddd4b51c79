# Router options of the capture cycle's hold repair on the routed top

# Pad only the ends that miss: without this, the repair pads ends that meet
# hold narrowly too, 143 of them on one routed top, where sign-off reads
# capture's port hold up to 0.15 ns better than the router's session.
lappend capture_repair_options -hold_missed_only
