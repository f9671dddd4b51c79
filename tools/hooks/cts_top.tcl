# Router options of the top's clock tree step

# Aim the leaves at 0.30 ns of slew at the registers
# The builder's own aim, 0.163 ns from the library, made leaves of a dozen
# flops and twice the buffers. 0.30 ns stays well inside the 0.5 ns limit
# after extraction.
lappend cts_options -max_slew 0.30
