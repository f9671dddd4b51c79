# Router options after the clock tree

# Even out the top's tree to the skew bound, which the builder left at 0.56 ns across the top's flops
repair_clock_tree -max_skew $clock_skew_bound -no_timing
