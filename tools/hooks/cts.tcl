# Router options of the clock tree step

# Bound the skew, which the tree builder otherwise spends on timing
lappend cts_options -max_skew $clock_skew_bound
