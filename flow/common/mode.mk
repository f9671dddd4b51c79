# Mode of the layout flow

# Build in the 100 MHz grade
# func_fast has every setup check of func on a shorter period and the same
# hold checks, so synthesis, placement, repair and the tree all take it, and
# sign-off judges both grades on the one layout.
FLOW_MODE := func_fast
