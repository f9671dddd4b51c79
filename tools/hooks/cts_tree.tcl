# Router options while the top's clock branches are balanced

# Estimate the wires as the kit's slow extraction rules will extract them
# The branches are padded to each other on these estimates, which came within
# 0.12 ns of each branch's routed and extracted arrival, against 0.24 ns for
# the flow's own wire values.
set_extraction_rules_file [dict get $rcx_rules_by_corner ss_100C_1v60]
