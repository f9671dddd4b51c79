# Router options of the top's clock tree step

# Aim the leaves at 0.19 ns of slew at the registers
# The builder's own aim, 0.163 ns from the library, made leaves of about a
# dozen flops. Sign-off bounds the clock pins' slew at 150 ps at
# tt_025C_1v80: an aim of 0.30 ns read 181 ps there on the routed top, and
# 0.19 ns reads 138 ps in the tree stage's estimate, which read 10% above
# the routed figure.
lappend cts_options -max_slew 0.19
